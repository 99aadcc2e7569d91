library (tiny) {
  comment                        : "Test view for lib_view_tables.py";
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  capacitive_load_unit (1,ff);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  10.00000");
  }
  cell ("tiny") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("100.00000");
        }
        cell_fall(scalar) {
          values("100.00000");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("50.00000");
        }
        fall_constraint(scalar) {
          values("40.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-30.00000");
        }
        fall_constraint(scalar) {
          values("-20.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 2.5000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  10.00000");
          values("200.00000,210.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  10.00000");
          values("10.00000,20.00000");
        }
      }
    }
  }
}
