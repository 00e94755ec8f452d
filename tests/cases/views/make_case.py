#!/usr/bin/env python3
"""Hand-off views of a small block, with one chosen fault"""

import argparse
import shutil
from pathlib import Path

TOP = "views_case"
BLOCK = "views_cell"
SCALE = {"SS": 1.0, "TT": 0.75, "FF": 0.6}
INPUTS = ["clk", "rst_n", "scan_en", "scan_mode", "din[0]", "din[1]"]
OUTPUTS = ["dout"]


def table(template, rows):
    lines = ",\\\n".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
    return f"({template}) {{\n values({lines});\n        }}"


def liberty(corner, drop):
    scale = SCALE[corner]
    text = [f"library (views_case_{corner.lower()}) {{",
            "  delay_model : table_lookup;",
            "  time_unit : \"1ps\";",
            "  capacitive_load_unit (1,fF);",
            "  lu_table_template(tree) {",
            "    variable_1 : input_net_transition;",
            "    index_1(\"0,20,80\");",
            "  }",
            "  lu_table_template(check) {",
            "    variable_1 : related_pin_transition;",
            "    variable_2 : constrained_pin_transition;",
            "    index_1(\"0,20,80\");",
            "    index_2(\"0,20,80\");",
            "  }",
            "  lu_table_template(delay) {",
            "    variable_1 : input_net_transition;",
            "    variable_2 : total_output_net_capacitance;",
            "    index_1(\"0,20,80\");",
            "    index_2(\"1,10,40\");",
            "  }",
            f"  cell (\"{TOP}\") {{",
            "    pg_pin(\"VDD\") {\n      pg_type : primary_power;\n    }",
            "    pg_pin(\"VSS\") {\n      pg_type : primary_ground;\n    }"]

    def arc(kind, tables):
        body = "\n".join(f"        {name}{table(template, rows)}" for name, template, rows in tables)
        return f"      timing() {{\n        related_pin : \"clk\";\n        timing_type : {kind};\n{body}\n      }}"

    def grid(base):
        return [[scale * (base + 2 * row + column) for column in range(3)] for row in range(3)]

    for name in INPUTS + OUTPUTS:
        if name == drop:
            continue
        direction = "output" if name in OUTPUTS else "input"
        lines = [f"    pin(\"{name}\") {{", f"      direction : {direction};", "      capacitance : 1.0;"]
        if name == "clk":
            lines.append("      clock : true;")
            for kind, base in (("min_clock_tree_path", 90), ("max_clock_tree_path", 110)):
                rows = [[scale * (base + step)] for step in (0, 4, 12)]
                lines.append(f"      timing() {{\n        timing_sense : positive_unate;\n        timing_type : {kind};\n"
                             f"        cell_rise{table('tree', [[row[0] for row in rows]])}\n      }}")
        elif name.startswith("din"):
            lines.append(arc("setup_rising", [("rise_constraint", "check", grid(-50)),
                                              ("fall_constraint", "check", grid(-48))]))
            lines.append(arc("hold_rising", [("rise_constraint", "check", grid(80)),
                                             ("fall_constraint", "check", grid(82))]))
        elif name == "rst_n":
            lines.append(arc("setup_rising", [("rise_constraint", "check", grid(-40))]))
        elif name == "dout":
            lines.append(arc("rising_edge", [("cell_rise", "delay", grid(250)), ("cell_fall", "delay", grid(245))]))
        lines.append("    }")
        text.extend(lines)
    text += ["  }", "}"]
    return "\n".join(text) + "\n"


def lef(unparsed):
    pins = []
    for index, name in enumerate(INPUTS + OUTPUTS):
        direction = "OUTPUT" if name in OUTPUTS else "INPUT"
        y = 2.0 + index
        pins.append(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n      LAYER M3 ;\n"
                    f"        RECT  0 {y:.3f} 0.1 {y + 0.1:.3f} ;\n    END\n  END {name}")
    for name, use, x in (("VDD", "POWER", 4.0), ("VSS", "GROUND", 8.0)):
        pins.append(f"  PIN {name}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M5 ;\n"
                    f"        RECT  {x:.3f} 0 {x + 1:.3f} 20 ;\n    END\n  END {name}")
    obstruction = "\n".join(f"    LAYER {layer} ;\n     RECT  0 0 20 20 ;" for layer in ("M1", "M2", "M3"))
    stray = "  GRID 0.5 ;\n" if unparsed else ""
    return ("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n\n"
            f"MACRO {TOP}\n  CLASS BLOCK ;\n  SIZE 20 BY 20 ;\n{stray}" + "\n".join(pins)
            + f"\n  OBS\n{obstruction}\n  END\nEND {TOP}\nEND LIBRARY\n")


def netlists():
    top = (f"module {TOP} (clk, rst_n, scan_en, scan_mode, din, dout);\n  input clk;\n  input rst_n;\n"
           "  input scan_en;\n  input scan_mode;\n  input [1:0] din;\n  output dout;\n  wire middle;\n"
           f"  {BLOCK} u_first (.clk(clk), .d(din[0]), .q(middle));\n"
           f"  {BLOCK} u_second (.clk(clk), .d(middle), .q(dout));\nendmodule\n")
    block = (f"module {BLOCK} (clk, d, q);\n  input clk;\n  input d;\n  output q;\n"
             "  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(d), .QN(q));\nendmodule\n")
    return top, block


def sdc(mode):
    period = 1000 if mode == "func" else 10000
    lines = [f"current_design {TOP}", f"create_clock -name clk -period {period:.4f} [get_ports {{clk}}]",
             f"set_case_analysis {0 if mode == 'func' else 1} [get_ports {{scan_en}}]",
             "set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]"]
    budget = {"func": {"din[0]": 300, "din[1]": 300, "dout": 300},
              "shift": {"din[0]": 2000, "din[1]": 2000, "dout": 2000, "scan_mode": 2000}}[mode]
    for port, high in budget.items():
        command = "set_output_delay" if port in OUTPUTS else "set_input_delay"
        for side, value in (("min", 0), ("max", high)):
            lines.append(f"{command} {value:.4f} -clock [get_clocks {{clk}}] -{side} -add_delay [get_ports {{{port}}}]")
    return "\n".join(lines) + "\n"


def spef(design):
    return (f'*SPEF "IEEE 1481-1998"\n*DESIGN "{design}"\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n'
            "*L_UNIT 1 HENRY\n\n*D_NET clk 1.0\n*CONN\n*P clk I\n*END\n")


def gds(path):
    import klayout.db as layout_db
    layout = layout_db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(1, 0)
    cell = layout.create_cell(BLOCK)
    cell.shapes(layer).insert(layout_db.DBox(0, 0, 4, 4))
    top = layout.create_cell(TOP)
    top.shapes(layer).insert(layout_db.DBox(0, 0, 20, 20))
    for x in (2, 8):
        top.insert(layout_db.DCellInstArray(cell.cell_index(), layout_db.DTrans(layout_db.DVector(x, 2))))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=["none", "missing-port", "missing-file", "unparsed-line"], default="none")
    args = parser.parse_args()

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    drop = "dout" if args.fault == "missing-port" else None
    for corner in SCALE:
        (out / f"{TOP}_{corner}.lib").write_text(liberty(corner, drop if corner == "SS" else None))
    (out / f"{TOP}.lef").write_text(lef(args.fault == "unparsed-line"))
    top, block = netlists()
    (out / f"{TOP}.v").write_text(top)
    (out / f"{BLOCK}.v").write_text(block)
    for mode in ("func", "shift"):
        (out / f"{TOP}_{mode}.sdc").write_text(sdc(mode))
    for design in (TOP, BLOCK):
        (out / f"{design}.spef").write_text(spef(design))
    (out / f"{TOP}_latency.txt").write_text("".join(f"{corner:<6} clk   {100 * scale:8.1f}\n"
                                                  for corner, scale in SCALE.items()))
    (out / f"{TOP}_vt_mix.txt").write_text("".join(f"figure: {level}_{figure} {value}\n"
                                                 for level in ("tile", "top")
                                                 for figure, value in (("slvt_pct", 10.0), ("lvt_pct", 20.0),
                                                                       ("rvt_pct", 70.0), ("leakage_tt_uw", 1.0))))
    (out / f"{TOP}_views.txt").write_text("Views case\n")
    if args.fault != "missing-file":
        gds(out / f"{TOP}.gds")
    print(f"make_case: views of {TOP} in {out}, fault {args.fault}")


if __name__ == "__main__":
    main()
