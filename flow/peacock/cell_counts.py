#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit, from the instance paths that synthesis keeps."""

import re
import sys
from collections import Counter
from pathlib import Path

# first match wins; the units follow the plan's table
UNITS = [
    (r"g_link\[\d+\]\.u_rx_front\.", "receive front end (4)"),
    (r"u_mapper\.u_stream\.", "egress stream"),
    (r"u_mapper\.u_buffer\.", "egress buffer wrapper"),
    (r"u_mapper\.", "mapper"),
    (r"u_demapper\.", "demapper"),
    (r"g_link\[\d+\]\.u_release\.|u_jitter_reader\.", "release and DPLL (4)"),
    (r"u_jitter_buffer\.", "jitter buffer wrapper"),
    (r"g_link\[\d+\]\.u_tx_back\.", "transmit back end (4)"),
    (r"u_reg_port\.|u_core_registers\.|u_eth_registers\.", "register port and registers"),
    (r"", "time base, resets, link control, crossings"),
]


def main():
    if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
        sys.exit("usage: cell_counts.py NETLIST")
    counts = Counter()
    registers = Counter()
    macros = Counter()
    text = Path(sys.argv[1]).read_text()
    for match in re.finditer(r"^\s+(sky130_fd_sc_hd__\w+|sky130_sram_\w+) (\S+)\s*\(", text, re.M):
        cell, name = match.groups()
        unit = next(label for pattern, label in UNITS if re.match(pattern, name.lstrip("\\")))
        if cell.startswith("sky130_sram"):
            macros[unit] += 1
            continue
        counts[unit] += 1
        registers[unit] += bool(re.search(r"__s?e?df\w+$", cell))
    print(f"{'unit':45s} {'cells':>7s} {'registers':>10s} {'macros':>7s}")
    for _, unit in UNITS:
        print(f"{unit:45s} {counts[unit]:7d} {registers[unit]:10d} {macros[unit]:7d}")
    print(f"{'total':45s} {sum(counts.values()):7d} {sum(registers.values()):10d} {sum(macros.values()):7d}")


if __name__ == "__main__":
    main()
