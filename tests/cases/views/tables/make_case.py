#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_case.py  Writes the test case of flow/scripts/lib_view_tables.py
# -----------------------------------------------------------------------------
# base_clk20.lib and base_clk60.lib: a one-input, one-output view in the shape
# that write_timing_model gives, at two clock pin transitions (the second 12 ps
# later on its clock-to-output arc). constraints.tsv: calibration rows equal to
# the scalars, and derated rows that move 0.25 ps per ps of clock transition and
# 0.2 ps per ps of input transition. constraints_bad.tsv: the same with one
# calibration row 1 ps off, which the script must refuse.
# Run in this folder: python3 make_case.py


def lib(delay_offset):
    return f'''library (tiny) {{
  comment                        : "Test view for lib_view_tables.py";
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  capacitive_load_unit (1,ff);

  lu_table_template(template_1) {{
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  10.00000");
  }}
  cell ("tiny") {{
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 1.0000;
      timing() {{
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {{
          values("{100 + delay_offset:.5f}");
        }}
        cell_fall(scalar) {{
          values("{100 + delay_offset:.5f}");
        }}
      }}
    }}
    pin("d") {{
      direction : input;
      capacitance : 0.5000;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{
          values("50.00000");
        }}
        fall_constraint(scalar) {{
          values("40.00000");
        }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {{
          values("-30.00000");
        }}
        fall_constraint(scalar) {{
          values("-20.00000");
        }}
      }}
    }}
    pin("q") {{
      direction : output;
      capacitance : 0.0000;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("1.00000,  10.00000");
          values("{200 + delay_offset:.5f},{210 + delay_offset:.5f}");
        }}
        rise_transition(template_1) {{
          index_1("1.00000,  10.00000");
          values("10.00000,20.00000");
        }}
      }}
    }}
  }}
}}
'''


open("base_clk20.lib", "w").write(lib(0))
open("base_clk60.lib", "w").write(lib(12))
rows = ["kind\tclock_slew\tdata_slew\tport\tedge\tsetup\thold",
        "calibration\t20\tsdc\td\trise\t-30.0000\t50.0000",
        "calibration\t20\tsdc\td\tfall\t-20.0000\t40.0000"]
for clock in (20, 60):
    for data in (10, 150):
        extra = (clock - 20) * 0.25 + (150 - data) * 0.2
        rows.append(f"derated\t{clock}\t{data}\td\trise\t{-28 - extra:.4f}\t{55 + extra:.4f}")
        rows.append(f"derated\t{clock}\t{data}\td\tfall\t{-18 - extra:.4f}\t{45 + extra:.4f}")
open("constraints.tsv", "w").write("\n".join(rows) + "\n")
bad = [r.replace("calibration\t20\tsdc\td\tfall\t-20.0000", "calibration\t20\tsdc\td\tfall\t-21.0000")
       for r in rows]
open("constraints_bad.tsv", "w").write("\n".join(bad) + "\n")
