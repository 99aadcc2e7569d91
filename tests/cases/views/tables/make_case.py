#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_case.py  Writes the test case of flow/scripts/lib_view_tables.py
# -----------------------------------------------------------------------------
# base_clk20.lib and base_clk60.lib: a one-input, one-output view in the shape
# that write_timing_model gives (the output's own wire 2.5 fF), at two clock pin transitions (the second 12 ps
# later on its clock-to-output arc). constraints.tsv: calibration rows equal to
# the scalars, and derated rows that move 0.25 ps per ps of clock transition and
# 0.2 ps per ps of input transition. constraints_bad.tsv: the same with one
# calibration row 1 ps off, which the script must refuse. outputs.tsv: the
# output's latest and earliest delay and transition at loads of 2 and 20 fF,
# rising 1.5 ps per fF of load (a driver behind a resistive wire) and 0.25 ps
# per ps of clock transition, the earliest 15 ps before the latest.
# outputs_bad.tsv: the same with the latest (and earliest) delay at 20 fF
# below the one at 2 fF, and outputs_early.tsv with an earliest delay above the latest; the
# script must refuse both.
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
      capacitance : 2.5000;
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

orows = ["kind\tclock_slew\tload\tport\tedge\tdelay\ttransition"]
for clock in (20, 60):
    for load in (2, 20):
        late = 300 + (clock - 20) * 0.25 + load * 1.5
        for edge in ("rise", "fall"):
            orows.append(f"late\t{clock}\t{load}\tq\t{edge}\t{late:.4f}\t{10 + 3 * load:.4f}")
            orows.append(f"early\t{clock}\t{load}\tq\t{edge}\t{late - 15:.4f}\t{9 + 3 * load:.4f}")
open("outputs.tsv", "w").write("\n".join(orows) + "\n")
bad = [r.replace("late\t60\t20\tq\trise\t340.0000", "late\t60\t20\tq\trise\t312.0000")
       .replace("early\t60\t20\tq\trise\t325.0000", "early\t60\t20\tq\trise\t297.0000") for r in orows]
open("outputs_bad.tsv", "w").write("\n".join(bad) + "\n")
bad = [r.replace("early\t20\t2\tq\tfall\t288.0000", "early\t20\t2\tq\tfall\t304.0000") for r in orows]
open("outputs_early.tsv", "w").write("\n".join(bad) + "\n")
