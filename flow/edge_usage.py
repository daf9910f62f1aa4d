import csv
import sys
from pathlib import Path

# Worst global-route usage of the gcells that the fabric fence's south edge passes through, by layer,
# from the heat maps that edge_usage.tcl dumps. Usage is in percent of each gcell's capacity.


ROWS_BESIDE = 7.5


def main():
    folder = Path(sys.argv[1])
    log = (folder / "edge.log").read_text().splitlines()
    geometry = [line.split() for line in log if line.startswith("edge: y ")]
    if len(geometry) != 1:
        sys.exit("edge-usage: the viewer's log gives no fence edge")
    _, _, edge_y, _, edge_x0, _, edge_x1 = geometry[0]
    edge_y, edge_x0, edge_x1 = float(edge_y), float(edge_x0), float(edge_x1)
    hot_x0, hot_x1 = (float(value) for value in sys.argv[2:4])

    print(f"{'layer':8s} {'edge worst':>11s} {'at x (um)':>16s} {'gcells at 100%':>15s} {'hot span worst':>15s}")
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        path = folder / f"{layer}.csv"
        if not path.exists():
            sys.exit(f"edge-usage: {path} is missing")
        worst, worst_x, full, hot = 0.0, None, 0, 0.0
        with path.open() as handle:
            rows = list(csv.reader(handle))
        if not rows or not rows[0][0].startswith("x0"):
            sys.exit(f"edge-usage: {path} has no heat map header")
        for x0, y0, x1, y1, value in rows[1:]:
            x0, y0, x1, y1, value = float(x0), float(y0), float(x1), float(y1), float(value)
            # the gcell row that holds the edge and the rows beside it
            if y1 <= edge_y - ROWS_BESIDE or y0 >= edge_y + ROWS_BESIDE:
                continue
            if x1 > hot_x0 and x0 < hot_x1:
                hot = max(hot, value)
            if x1 <= edge_x0 or x0 >= edge_x1:
                continue
            if value > worst:
                worst, worst_x = value, x0
            if value >= 100.0:
                full += 1
        where = "-" if worst_x is None else f"{worst_x:.1f}"
        print(f"{layer:8s} {worst:10.1f}% {where:>16s} {full:15d} {hot:14.1f}%")


if __name__ == "__main__":
    main()
