#!/usr/bin/env python3
"""Split the slack change of timing paths between two parasitic views by stage."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rc_compare import LAYERS, read_lengths, read_spef  # noqa: E402

# Global-route estimate per layer, flow/load.tcl (kohm/um, fF/um)
LAYER_RC = {"M2": (3.9713e-02, 1.6775e-01), "M3": (3.4509e-02, 1.5519e-01), "M4": (2.0227e-02, 2.0421e-01),
            "M5": (1.8837e-02, 1.6885e-01), "M6": (1.1530e-02, 1.8460e-01), "M7": (1.2293e-02, 1.7879e-01)}

POINT = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)?\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
NET = re.compile(r"^\s+(\S+) \(net\)$")
SUMMARY = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+(clock reconvergence pessimism|library setup time|clock uncertainty)")
SLACK = re.compile(r"^\s+([-\d.]+)\s+slack")


def read_paths(path):
    """Paths of a report_checks -format full_clock_expanded -fields {input_pins slew cap net fanout} file."""
    paths = []
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "points": [], "capture": [], "summary": {}}
                section = "launch"
                net = None
                paths.append(current)
                continue
            if current is None:
                continue
            if line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            match = POINT.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                point = {"pin": pin, "cell": cell, "edge": edge, "slew": float(slew) if slew else None,
                         "delay": float(delay), "time": float(time), "cap": float(cap) if cap else None,
                         "net": net, "section": section}
                if section == "capture":
                    current["capture"].append(point)
                else:
                    current["points"].append(point)
                if section == "launch" and pin == current["start"] + "/CLK":
                    section = "data"
                continue
            match = NET.match(line)
            if match:
                net = match.group(1)
                continue
            if "data arrival time" in line and section == "data":
                section = "capture"
                continue
            match = SUMMARY.match(line)
            if match:
                current["summary"][match.group(3)] = float(match.group(1))
                continue
            match = SLACK.match(line)
            if match:
                current["slack"] = float(match.group(1))
    return paths


def latency(points, section):
    chosen = [p for p in points if p["section"] == section] if section != "capture" else points
    return chosen[-1]["time"] if chosen else 0.0


def split(estimate, extracted):
    """Slack change, extracted minus estimate, by part of the path (negative is lost)."""
    parts = []
    launch = latency(extracted["points"], "launch") - latency(estimate["points"], "launch")
    parts.append(("launch clock to register", -launch))
    est_data = [p for p in estimate["points"] if p["section"] == "data"]
    ext_data = [p for p in extracted["points"] if p["section"] == "data"]
    if [p["pin"] for p in est_data] != [p["pin"] for p in ext_data]:
        raise SystemExit(f"{extracted['end']}: the two paths differ in their pins")
    cells = wires = 0.0
    stages = []
    for before, after in zip(est_data, ext_data):
        change = after["delay"] - before["delay"]
        is_wire = after["cap"] is None and after is not ext_data[0]
        if is_wire:
            wires += change
        else:
            cells += change
        stages.append((after["pin"], after["cell"], "wire" if is_wire else "cell", before, after, change))
    parts.append(("data cells", -cells))
    parts.append(("data wires", -wires))
    capture = latency(extracted["capture"], "capture") - latency(estimate["capture"], "capture")
    parts.append(("capture clock to macro", capture))
    for name in ("clock reconvergence pessimism", "library setup time", "clock uncertainty"):
        parts.append((name, extracted["summary"].get(name, 0.0) - estimate["summary"].get(name, 0.0)))
    return parts, stages


def net_table(report, estimate_spef, extracted_spef, groute_length, droute_length):
    """Length, R and C of each net of the first path, global-route estimate against extraction."""
    path = read_paths(report)[0]
    nets = [p["net"] for p in path["points"] if p["section"] == "data" and p["cap"] is None and p["net"]]
    wanted = set(nets)
    estimate = {n: v for n, v in read_spef(estimate_spef).items() if n in wanted}
    extracted = {n: v for n, v in read_spef(extracted_spef).items() if n in wanted}
    groute = read_lengths(groute_length)
    droute = read_lengths(droute_length)
    print(f"{path['points'][-1]['pin']} from {path['start']}")
    print(f"  {'net':<50} {'grt um':>7} {'drt um':>7} {'C est':>6} {'C ext':>6} {'coupl':>6}"
          f" {'R est':>6} {'R ext':>6}  global-route layers (um)")
    for net in nets:
        layers = " ".join(f"{LAYERS[i]} {v:.0f}" for i, v in enumerate(groute[net][0]) if v > 0.5)
        ground = extracted[net][1]
        print(f"  {net:<50} {sum(groute[net][0]):7.1f} {sum(droute[net][0]):7.1f} {estimate[net][0]:6.2f}"
              f" {extracted[net][0]:6.2f} {extracted[net][0] - ground:6.2f} {estimate[net][2]:6.0f}"
              f" {extracted[net][2]:6.0f}  {layers}")
        layers = " ".join(f"{LAYERS[i]} {v:.0f}" for i, v in enumerate(droute[net][0]) if v > 0.5)
        print(f"  {'':<50} {'':>7} {'':>7} {'':>6} {'':>6} {'':>6} {'':>6} {'':>6}  detailed-route layers: {layers}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate", help="estimate_on_extracted_paths.txt from scripts/path_compare.tcl")
    parser.add_argument("extracted", help="extracted_worst.txt from scripts/path_compare.tcl")
    parser.add_argument("--stages", type=int, default=2, help="print every stage of the first N paths")
    parser.add_argument("--rc", nargs=4, metavar=("ESTIMATE_SPEF", "EXTRACTED_SPEF", "GROUTE_LENGTH", "DROUTE_LENGTH"),
                        help="per-net wire figures of the first path")
    args = parser.parse_args()
    if args.rc:
        net_table(args.extracted, *args.rc)
        return

    estimates = {p["end"] + p["points"][-1]["pin"]: p for p in read_paths(args.estimate)}
    for index, extracted in enumerate(read_paths(args.extracted)):
        key = extracted["end"] + extracted["points"][-1]["pin"]
        estimate = estimates[key]
        parts, stages = split(estimate, extracted)
        change = extracted["slack"] - estimate["slack"]
        print(f"{extracted['points'][-1]['pin']} from {extracted['start']}")
        print(f"  slack estimate {estimate['slack']:.2f}, extracted {extracted['slack']:.2f}, change {change:.2f}")
        for name, value in parts:
            print(f"    {name:<32} {value:8.2f}")
        print(f"    {'sum':<32} {sum(v for _, v in parts):8.2f}")
        if index < args.stages:
            print(f"    {'pin':<70} {'kind':<4} {'delay est':>9} {'ext':>7} {'slew est':>8} {'ext':>7}"
                  f" {'cap est':>7} {'ext':>7}")
            for pin, cell, kind, before, after, change in stages:
                caps = (f"{before['cap']:7.2f} {after['cap']:7.2f}" if after["cap"] is not None else "")
                print(f"    {pin + ' ' + cell:<70} {kind:<4} {before['delay']:9.2f} {after['delay']:7.2f}"
                      f" {before['slew']:8.2f} {after['slew']:7.2f} {caps}")
            for label, points in (("launch", [p for p in extracted["points"] if p["section"] == "launch"]),
                                  ("capture", extracted["capture"])):
                reference = [p for p in (estimate["points"] if label == "launch" else estimate["capture"])
                             if p["section"] == points[0]["section"]]
                print(f"    {label} clock, arrival at each output pin (est, ext, change)")
                for before, after in zip(reference, points):
                    if after["cap"] is not None or after is points[-1]:
                        print(f"      {after['pin']:<66} {before['time']:8.2f} {after['time']:8.2f}"
                              f" {after['time'] - before['time']:7.2f}")
        print()


if __name__ == "__main__":
    main()
