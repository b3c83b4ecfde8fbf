# Draws the divider clock gates from the samples that the netlist testbench prints with +trace
import argparse
import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt

UNITS = ["top"] + [f"lane {lane}" for lane in range(8)]


def read_samples(path):
    samples = {}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields or fields[0] != "sample":
                continue
            if len(fields) != 14:
                raise SystemExit(f"{path}: unparsed sample line: {line.strip()}")
            edge = int(fields[1])
            sym = fields[12]
            samples[edge] = {
                "sync": fields[2] == "1",
                "phase": [int(value) for value in fields[3:12]],
                "sym": [sym[8 - unit] == "1" for unit in range(9)],
            }
    if not samples:
        raise SystemExit(f"{path}: no sample lines, run the testbench with +trace")
    return samples


# One digital trace: high for half a clk_mac cycle from each edge where it is set
def draw_pulses(axis, row, edges, high, width, colour):
    times = []
    levels = []
    for edge in edges:
        level = 0.7 if high(edge) else 0.0
        times += [edge, edge + width, edge + width, edge + 1]
        levels += [level, level, 0.0, 0.0]
    axis.plot(times, [row + level for level in levels], color=colour, linewidth=1.0, drawstyle="steps-post")


def draw_run(axis, label, samples, start, stop):
    edges = [edge for edge in range(start, stop) if edge in samples]
    if len(edges) != stop - start:
        raise SystemExit(f"{label}: samples missing between edges {start} and {stop}")
    rows = ["clk_mac", "sync_pulse"] + [f"clk_sym {unit}" for unit in UNITS]
    top = len(rows) - 1
    draw_pulses(axis, top, edges, lambda edge: True, 0.5, "black")
    draw_pulses(axis, top - 1, edges, lambda edge: samples[edge]["sync"], 1.0, "tab:red")
    for unit in range(9):
        skewed = any(samples[edge]["phase"][unit] != samples[edge]["phase"][0] for edge in edges)
        colour = "tab:orange" if skewed else "tab:blue"
        draw_pulses(axis, top - 2 - unit, edges, lambda edge: samples[edge]["sym"][unit], 0.5, colour)
    axis.set_yticks([top - row + 0.35 for row in range(len(rows))])
    axis.set_yticklabels(rows, fontsize=7)
    axis.set_xlim(start, stop)
    axis.set_ylim(-0.3, top + 1)
    axis.tick_params(axis="x", labelsize=7)
    axis.set_title(label, fontsize=8, loc="left")
    axis.grid(axis="x", color="0.85", linewidth=0.5)


parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "LOG"))
parser.add_argument("--start", type=int, help="first clk_mac edge, default four before the first sync pulse")
parser.add_argument("--edges", type=int, default=32)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

runs = [(label, read_samples(path)) for label, path in arguments.run]
start = arguments.start
if start is None:
    first = runs[0][1]
    start = min(edge for edge in first if first[edge]["sync"]) - 4

figure, axes = plt.subplots(len(runs), 1, figsize=(6.4, 2.6 * len(runs)), squeeze=False, sharex=True)
for axis, (label, samples) in zip(axes[:, 0], runs):
    draw_run(axis, label, samples, start, start + arguments.edges)
axes[-1, 0].set_xlabel("clk_mac edge", fontsize=7)
figure.tight_layout()
figure.savefig(arguments.out, dpi=90, metadata={"Description": "Drawn by scripts/divider_wave.py from the divider netlist testbench's +trace samples"})
