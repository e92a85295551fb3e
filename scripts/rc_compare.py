#!/usr/bin/env python3
"""Compare a parasitic estimate with extraction net by net and fit per-layer wire R and C."""
import argparse
import csv
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
BANDS = [(0, 10), (10, 30), (30, 100), (100, 300), (300, float("inf"))]


def read_spef(path):
    """Total C (fF, coupling included), ground C (fF) and summed R (ohm) of each net."""
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * units[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * units[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                if net in nets:
                    raise SystemExit(f"{path}: net {net} appears twice")
                nets[net] = [float(total) * c_scale, 0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section in ("cap", "res") and line.strip():
                fields = line.split()
                if section == "cap" and len(fields) == 3:
                    nets[net][1] += float(fields[2]) * c_scale
                elif section == "res":
                    nets[net][2] += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None:
        raise SystemExit(f"{path}: no *C_UNIT or *R_UNIT line")
    return nets


def read_lengths(path):
    """Per-layer wire length (um) and via count of each net from report_wire_length -verbose."""
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        columns = [header.index(f"{layer}_wl") for layer in LAYERS]
        vias = header.index("#vias")
        for line in report:
            fields = line.split()
            if len(fields) < len(header) - 1:
                continue
            lengths[fields[1].replace("\\", "")] = ([float(fields[c]) for c in columns], float(fields[vias]))
    if not lengths:
        raise SystemExit(f"{path}: no net lengths")
    return lengths


def read_ends(path):
    """Required, arrival and slack (ps) of each endpoint from report_checks -format end."""
    ends = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 5 and fields[1].startswith("("):
                ends[fields[0]] = tuple(float(f) for f in fields[2:5])
    if not ends:
        raise SystemExit(f"{path}: no endpoint lines")
    return ends


def compare_ends(estimate_path, extracted_path, count):
    estimate = read_ends(estimate_path)
    extracted = read_ends(extracted_path)
    worst = sorted(extracted, key=lambda end: extracted[end][2])[:count]
    missing = [end for end in worst if end not in estimate]
    if missing:
        raise SystemExit(f"{estimate_path}: {len(missing)} of the worst {count} extracted endpoints are"
                         f" missing, first {missing[0]}")
    print(f"Worst {len(worst)} endpoints by extracted slack, extracted minus estimate, ps")
    for index, name in enumerate(("required", "arrival", "slack")):
        deltas = sorted(extracted[end][index] - estimate[end][index] for end in worst)
        print(f"  {name:<9} mean {sum(deltas) / len(deltas):7.1f}  median {deltas[len(deltas) // 2]:7.1f}"
              f"  min {deltas[0]:7.1f}  max {deltas[-1]:7.1f}")
    print(f"  worst slack: estimate {min(e[2] for e in estimate.values()):.1f},"
          f" extracted {extracted[worst[0]][2]:.1f}")


def net_classes(path):
    classes = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["type"] not in ("SIGNAL", "CLOCK") or int(row["pins"]) < 2:
                continue
            net = row["net"].replace("\\", "")
            if row["type"] == "SIGNAL":
                classes[net] = "signal"
            else:
                classes[net] = "clock NDR" if row["ndr"] else "clock"
    return classes


def ratio_table(title, groups):
    print(title)
    print(f"  {'group':<16} {'nets':>6} {'C est fF':>10} {'C ext fF':>10} {'C ext/est':>9}"
          f" {'R est kohm':>10} {'R ext kohm':>10} {'R ext/est':>9}")
    for name, rows in groups:
        if not rows:
            continue
        c_est = sum(r[0] for r in rows)
        c_ext = sum(r[1] for r in rows)
        r_est = sum(r[2] for r in rows)
        r_ext = sum(r[3] for r in rows)
        print(f"  {name:<16} {len(rows):>6} {c_est:>10.1f} {c_ext:>10.1f} {c_ext / c_est:>9.3f}"
              f" {r_est / 1e3:>10.1f} {r_ext / 1e3:>10.1f} {r_ext / max(r_est, 1e-9):>9.3f}")


def fit(title, nets, lengths, values, via_term):
    """Least squares of each net's value on its per-layer length (and via count)."""
    used = [i for i, layer in enumerate(LAYERS) if sum(lengths[n][0][i] for n in nets) > 0.01 * len(nets)]
    rows = [[lengths[n][0][i] for i in used] + ([lengths[n][1]] if via_term else []) for n in nets]
    matrix = numpy.array(rows)
    target = numpy.array([values[n] for n in nets])
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    residual = target - matrix @ solution
    spread = numpy.sqrt(numpy.mean(residual ** 2)) / max(numpy.mean(target), 1e-12)
    figures = {LAYERS[i]: solution[k] for k, i in enumerate(used)}
    if via_term:
        figures["via"] = solution[-1]
    share = {LAYERS[i]: numpy.sum(matrix[:, k]) / numpy.sum(matrix[:, :len(used)]) for k, i in enumerate(used)}
    print(f"{title}: {len(nets)} nets, rms residual {spread:.2f} of mean")
    for name, value in figures.items():
        print(f"  {name:<4} {value:10.4f}   length share {share.get(name, 0):.3f}")
    return figures


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        usage="rc_compare.py groute_ss.spef final.spef nets.csv groute_length.csv droute_length.csv"
              " [--ends ESTIMATE EXTRACTED] (inputs from scripts/rc_compare.tcl and rc_lengths.tcl)")
    parser.add_argument("estimate", help="SPEF written by estimate_parasitics -spef_file")
    parser.add_argument("extracted", help="extracted SPEF of the same netlist")
    parser.add_argument("nets", help="net,type,ndr,pins CSV of the routed database")
    parser.add_argument("groute_length", help="report_wire_length -global_route -verbose -file")
    parser.add_argument("droute_length", help="report_wire_length -detailed_route -verbose -file")
    parser.add_argument("--ends", nargs=2, metavar=("ESTIMATE", "EXTRACTED"),
                        help="report_checks -format end of both, to compare the worst paths")
    args = parser.parse_args()

    classes = net_classes(args.nets)
    estimate = read_spef(args.estimate)
    extracted = read_spef(args.extracted)
    groute = read_lengths(args.groute_length)
    droute = read_lengths(args.droute_length)

    # Every routed net must be in both parasitic files and both length reports
    for label, source in [("estimate", estimate), ("extracted", extracted),
                          ("global-route length", groute), ("detailed-route length", droute)]:
        missing = [net for net in classes if net not in source]
        if missing:
            print(f"rc_compare: {len(missing)} of {len(classes)} routed nets are not in the {label}"
                  f" file, first {missing[0]}", file=sys.stderr)
            sys.exit(1)
    print(f"nets: {len(classes)} routed in the database, {len(extracted)} in the extracted SPEF,"
          f" {len(estimate)} in the estimate")

    # NET TOTALS
    rows = {net: (estimate[net][0], extracted[net][0], estimate[net][2], extracted[net][2]) for net in classes}
    by_class = [(name, [rows[n] for n in classes if classes[n] == name]) for name in ("signal", "clock", "clock NDR")]
    ratio_table("Net totals by class (C with coupling)", by_class)
    for name in ("signal", "clock", "clock NDR"):
        nets = [n for n in classes if classes[n] == name]
        bands = []
        for low, high in BANDS:
            band = [rows[n] for n in nets if low <= sum(droute[n][0]) < high]
            bands.append((f"{low:g}-{high:g} um", band))
        ratio_table(f"{name} nets by routed length", bands)
    coupling = sum(extracted[n][0] - extracted[n][1] for n in classes) / sum(extracted[n][0] for n in classes)
    print(f"coupling share of extracted C: {coupling:.3f}")

    # LENGTHS
    for name in ("signal", "clock", "clock NDR"):
        nets = [n for n in classes if classes[n] == name]
        gr = numpy.sum([groute[n][0] for n in nets], axis=0)
        dr = numpy.sum([droute[n][0] for n in nets], axis=0)
        print(f"{name} length um, global route / detailed route per layer:")
        print("  " + "  ".join(f"{layer} {g:.0f}/{d:.0f}" for layer, g, d in zip(LAYERS, gr, dr)))
        print(f"  total {gr.sum():.0f}/{dr.sum():.0f}  vias"
              f" {sum(groute[n][1] for n in nets):.0f}/{sum(droute[n][1] for n in nets):.0f}")

    if args.ends:
        compare_ends(*args.ends, 200)

    # PER-LAYER FITS
    # C in fF/um and R in ohm/um, via R in ohm
    for name in ("signal", "clock", "clock NDR"):
        nets = [n for n in classes if classes[n] == name and sum(droute[n][0]) > 1.0]
        cap = {n: extracted[n][0] for n in nets}
        res = {n: extracted[n][2] for n in nets}
        fit(f"{name}: extracted C on routed length", nets, droute, cap, False)
        fit(f"{name}: extracted C on global-route length", nets, groute, cap, False)
        fit(f"{name}: extracted R on routed length and vias", nets, droute, res, True)
        fit(f"{name}: extracted R on global-route length and vias", nets, groute, res, True)
        fit(f"{name}: estimate C on global-route length", nets, groute, {n: estimate[n][0] for n in nets}, False)
        fit(f"{name}: estimate R on global-route length and vias", nets, groute,
            {n: estimate[n][2] for n in nets}, True)


if __name__ == "__main__":
    main()
