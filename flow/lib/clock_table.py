"""Clock tree table from the figures that flow/lib/clock_report.tcl writes for each corner."""

import argparse
import csv
import sys

CLOCKS = ["clk_core", "clk_eth", "clk_reg"]
SLEW_LIMIT_PS = 150


def read_figures(path):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            figures[row["clock"], row["figure"]] = row["value"]
    return figures


def spread(figures, clock, kind, scale=1000.0):
    """min / median / max of the arrivals, in ps."""
    names = [f"{kind}_insertion_{name}" for name in ("min", "median", "max")]
    return " / ".join(f"{float(figures[clock, name]) * scale:.0f}" for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = {"slow": read_figures(args.slow), "typical": read_figures(args.typical)}
    typical = corners["typical"]
    rows = []

    def add(label, value_of):
        rows.append([label] + [value_of(clock) for clock in CLOCKS])

    # each clock's pins
    add("register clock pins", lambda clock: typical[clock, "register_pins"])
    add("clock-gate clock pins", lambda clock: typical[clock, "gate_pins"])
    add("macro clock pins", lambda clock: typical[clock, "macro_pins"])

    # arrivals and their spread at both corners
    for corner, figures in corners.items():
        add(f"insertion at registers, {corner} (ps, min / median / max)",
            lambda clock: spread(figures, clock, "register"))
        add(f"skew at registers, {corner} (ps)",
            lambda clock: f"{float(figures[clock, 'register_skew']) * 1000:.0f}")
        add(f"skew at registers with the derates, {corner} (ps)",
            lambda clock: f"{float(figures[clock, 'register_skew_derated']) * 1000:.0f}")
        add(f"insertion at clock gates, {corner} (ps, min / median / max)",
            lambda clock: spread(figures, clock, "gate") if int(figures[clock, "gate_pins"]) else "no gate")
        add(f"skew at clock gates, {corner} (ps)",
            lambda clock: f"{float(figures[clock, 'gate_skew']) * 1000:.0f}" if int(figures[clock, "gate_pins"]) else "no gate")

    # slews against sign-off's limit at the typical corner
    for kind, label in (("register", "registers"), ("gate", "clock gates")):
        add(f"clock slew at {label}, typical (ps, max)",
            lambda clock: f"{float(typical[clock, kind + '_slew_max']) * 1000:.0f}" if int(typical[clock, kind + "_pins"]) else "no gate")
        add(f"{label} over {SLEW_LIMIT_PS} ps, typical",
            lambda clock: typical[clock, kind + "_slew_over"] if int(typical[clock, kind + "_pins"]) else "no gate")

    # structure
    add("cell levels, port to register (min / max)",
        lambda clock: f"{typical[clock, 'register_levels_min']} / {typical[clock, 'register_levels_max']}")
    add("clock nets", lambda clock: typical[clock, "nets"])
    add("clock wire length (um)", lambda clock: f"{float(typical[clock, 'wire_length']):,.0f}")

    masters = sorted({figure.split(":", 1)[1] for clock, figure in typical if figure.startswith("cells:")})
    cells = []
    totals = [[0, 0.0] for _ in CLOCKS]
    for master in masters:
        row = [master.replace("sky130_fd_sc_hd__", "")]
        for index, clock in enumerate(CLOCKS):
            count = int(typical.get((clock, f"cells:{master}"), 0))
            area = float(typical.get((clock, f"area:{master}"), 0.0))
            totals[index][0] += count
            totals[index][1] += area
            row.append(f"{count} / {area:,.1f}" if count else "-")
        row.append(f"{sum(int(typical.get((clock, f'cells:{master}'), 0)) for clock in CLOCKS)} / "
                   f"{sum(float(typical.get((clock, f'area:{master}'), 0.0)) for clock in CLOCKS):,.1f}")
        cells.append(row)
    cells.append(["all clock cells"] + [f"{count} / {area:,.1f}" for count, area in totals]
                 + [f"{sum(count for count, _ in totals)} / {sum(area for _, area in totals):,.1f}"])

    with open(args.out, "w") as out:
        if args.title:
            out.write(args.title + "\n\n")
        out.write(table(["figure"] + CLOCKS, rows))
        out.write("\n")
        out.write(table(["clock cells (count / um2)"] + CLOCKS + ["all clocks"], cells))
    return 0


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError, OSError) as error:
        print(f"clock table: missing or bad figure {error}", file=sys.stderr)
        sys.exit(1)
