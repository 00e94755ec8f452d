#!/usr/bin/env python3
"""Small sign-off tables and flow records for the correlation check"""

from pathlib import Path

HERE = Path(__file__).resolve().parent

# Endpoints as (pin, is a port, setup slack at SS, hold slack at FF), in ps
TOP_ENDPOINTS = [
    ("g_row[2].g_tile[3].u_tile/in_data[50]", 0, 17.2, 31.0),
    ("g_row[0].g_tile[3].u_tile/in_data[45]", 0, 24.8, 29.4),
    ("g_row[1].g_tile[3].u_tile/in_shift[1]", 0, 31.5, 27.7),
    ("g_row[1].g_tile[2].u_tile/in_mac", 0, 40.1, 25.3),
    ("g_row[3].g_tile[0].u_tile/rst_n", 0, 212.0, 44.9),
    ("g_row[0].g_tile[1].u_tile/scan_in[2]", 0, 260.4, 12.6),
    ("g_row[1].u_stage.g_payload[3].payload_q[17]$_DFF_P_/D", 0, 52.3, 6.8),
    ("g_row[2].u_stage.g_shared.shared_q[4]$_DFF_P_/D", 0, 61.0, 9.1),
    ("g_row[0].u_stage.u_payload_gate.u_cell/ENA", 0, 88.7, 35.2),
    ("u_queue.head_col[12]$_DFF_P_/D", 0, 45.6, 4.1),
    ("u_queue.skid_col[12]$_DFF_P_/D", 0, 47.9, 5.0),
    ("u_queue.head_cmd[3]$_DFF_P_/D", 0, 120.3, 7.7),
    ("u_queue.u_skid_operand_gate.u_cell/ENA", 0, 19.4, 38.0),
    ("u_collect.row_word[137]$_DFF_P_/D", 0, 28.9, 14.2),
    ("u_collect.row_word[869]$_DFF_P_/D", 0, 33.3, 13.0),
    ("u_collect.st_data[40]$_DFF_P_/D", 0, 70.2, 11.5),
    ("u_collect.g_stage[1].u_stage_gate.u_cell/ENA", 0, 95.5, 30.0),
    ("u_issue.stream_addr[3]$_DFF_P_/D", 0, 150.8, 16.4),
    ("u_core_regs.g_counter[2].count_q[7]$_DFF_P_/D", 0, 101.2, 18.8),
    ("u_ahb_regs.hrdata[0]$_SDFFE_PP0P_/D", 0, 640.0, 20.1),
    ("u_ahb_regs.u_reset_sync.first_stage$_DFF_P_/D", 0, 702.5, 22.0),
    ("u_enable_sync.data_out$_DFF_P_/D", 0, 410.9, 21.4),
    ("spare_g07_sdfh/SI", 0, 820.0, 40.3),
    ("st_data[52]", 1, 167.6, 48.0),
    ("st_addr[3]", 1, 180.2, 51.5),
    ("scan_out[39]", 1, 40.6, 60.2),
    ("hrdata[7]", 1, 301.0, 70.4),
    ("cmd_ready", 1, 91.9, 55.0),
]

TILE_ENDPOINTS = [
    ("input_data[48]$_DFF_P_/D", 0, 259.0, 12.0),
    ("input_mac$_SDFF_PP0_/D", 0, 270.1, 10.4),
    ("u_input_gate.u_cell/ENA", 0, 214.7, 30.8),
    ("partial_sum[17]$_DFF_P_/D", 0, 14.3, 22.5),
    ("partial_carry[40]$_DFF_P_/D", 0, 16.0, 23.1),
    ("partial_mask[2]$_SDFF_PP1_/D", 0, 60.2, 8.8),
    ("addend_value[3][21]$_DFF_P_/D", 0, 22.4, 15.6),
    ("select_first[1][2]$_DFF_P_/D", 0, 80.9, 9.9),
    ("row_write[1][0]$_DFF_P_/D", 0, 77.0, 11.2),
    ("g_acc[0].g_row[1].u_row.value[158]$_DFF_P_/D", 0, 18.6, 36.8),
    ("g_acc[1].g_row[0].u_row.value[31]$_DFF_P_/D", 0, 19.9, 37.5),
    ("out_data[100]$_DFF_P_/D", 0, 140.3, 6.2),
    ("output_valid$_DFF_P_/D", 0, 150.0, 7.4),
    ("reset_n_q$_DFF_P_/D", 0, 300.7, 20.0),
    ("spare_g03_sdfh/SI", 0, 860.2, 41.0),
    ("out_data[100]", 1, 210.0, 52.3),
    ("out_saturated", 1, 215.4, 50.9),
]

# Sign-off times one endpoint in two path groups, the first less tight.
REPEATED = {"beaulor_mxe": "u_ahb_regs.hrdata[0]$_SDFFE_PP0P_/D", "mxe_tile": "reset_n_q$_DFF_P_/D"}
OPTIMISTIC_PS = 15.0


def offset(index, check):
    """Give the flow a small, fixed difference from sign-off, within 6 ps."""
    return ((index * 7 + (3 if check == "hold" else 0)) % 13 - 6) * 0.9


def signoff_table(level, endpoints, kind):
    role = "setup" if kind == "max" else "hold"
    rows = ["sdc\tcreate_clock\t-name\tclk\t-period\t1.000000\tports:clk"]
    for pin, port, setup, hold in endpoints:
        slack = setup if kind == "max" else hold
        check = f"output {role}" if port else role
        if pin == REPEATED[level]:
            rows.append(f"slack\t{kind}\t{check}\t{port}\t{(slack + 250.0) / 1000:.6f}\t{pin}\tclk")
        rows.append(f"slack\t{kind}\t{check}\t{port}\t{slack / 1000:.6f}\t{pin}\tclk")
    worst = min(setup if kind == "max" else hold for _, _, setup, hold in endpoints)
    rows += [f"worst\t{kind}\t{worst / 1000:.6f}", "end"]
    return "\n".join(rows) + "\n"


def flow_record(endpoints, check, differences=None, skipped=()):
    """Write a record with sign-off's slack plus a small offset, or plus the given difference."""
    differences = differences or {}
    column = "slack_max" if check == "setup" else "slack_min"
    lines = [f"# pin {column} ps"]
    for index, (pin, _, setup, hold) in enumerate(endpoints):
        if pin in skipped:
            continue
        slack = (setup if check == "setup" else hold) + differences.get(pin, offset(index, check))
        lines.append(f"{pin} {slack:.2f}")
    return "\n".join(lines) + "\n"


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"make_cases: {path.relative_to(HERE)}")


def main():
    levels = {"beaulor_mxe": TOP_ENDPOINTS, "mxe_tile": TILE_ENDPOINTS}

    # Write sign-off's tables
    for level, endpoints in levels.items():
        for corner, kind in (("SS", "max"), ("FF", "min")):
            write(HERE / "signoff" / level / "timing" / "func" / corner / "sta.tsv",
                  signoff_table(level, endpoints, kind))

    # Write the flow records that agree with sign-off
    for level, endpoints in levels.items():
        for check, name in (("setup", "endpoints_setup_SS.txt"), ("hold", "endpoints_hold_FF.txt")):
            write(HERE / "flow" / "good" / level / name, flow_record(endpoints, check))

    # Read the top's worst setup endpoint 15 ps better than sign-off
    worst = min(TOP_ENDPOINTS, key=lambda item: item[2])[0]
    write(HERE / "flow" / "optimistic" / "beaulor_mxe" / "endpoints_setup_SS.txt",
          flow_record(TOP_ENDPOINTS, "setup", differences={worst: OPTIMISTIC_PS}))
    write(HERE / "flow" / "optimistic" / "beaulor_mxe" / "endpoints_hold_FF.txt", flow_record(TOP_ENDPOINTS, "hold"))

    # Leave out the top's setup record
    write(HERE / "flow" / "missing" / "beaulor_mxe" / "endpoints_hold_FF.txt", flow_record(TOP_ENDPOINTS, "hold"))

    # Spoil one line of the top's hold record
    lines = flow_record(TOP_ENDPOINTS, "hold").splitlines()
    spoiled = next(index for index, line in enumerate(lines) if line.startswith("u_queue.head_cmd[3]"))
    lines[spoiled] = lines[spoiled].replace(" ", " n/a ")
    write(HERE / "flow" / "unparsed" / "beaulor_mxe" / "endpoints_hold_FF.txt", "\n".join(lines) + "\n")
    write(HERE / "flow" / "unparsed" / "beaulor_mxe" / "endpoints_setup_SS.txt", flow_record(TOP_ENDPOINTS, "setup"))

    # Drop two of the tile's tightest setup endpoints
    write(HERE / "flow" / "unmatched" / "mxe_tile" / "endpoints_setup_SS.txt",
          flow_record(TILE_ENDPOINTS, "setup", skipped=("partial_sum[17]$_DFF_P_/D", "partial_carry[40]$_DFF_P_/D")))
    write(HERE / "flow" / "unmatched" / "mxe_tile" / "endpoints_hold_FF.txt", flow_record(TILE_ENDPOINTS, "hold"))


if __name__ == "__main__":
    main()
