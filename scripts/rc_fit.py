"""Per-layer wire resistance and capacitance fitted to an extracted SPEF.

Reads the nominal SPEF that sign-off extracted and the routed lengths that scripts/rc_lengths.tcl wrote for
the same layout, and fits capacitance and resistance per unit length of Metal2 to Metal5 by least squares
over nets longer than 20 um, with the cut resistance that sign-off sets (20 ohm on Via1 to Via4).
"""
import csv
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
VIA_OHMS = 20.0


def read_spef(path):
    names, capacitance, resistance = {}, {}, {}
    section, net = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET")):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key)
                capacitance[net] = float(total)
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "other"
            elif line.startswith("*END"):
                section, net = None, None
            elif section == "res" and net:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"rc_fit: unread resistor line in {path}: {line.strip()}")
                resistance[net] += float(fields[3])
    if not capacitance:
        sys.exit(f"rc_fit: no nets in {path}")
    return capacitance, resistance


def main():
    spef, lengths_path = sys.argv[1], sys.argv[2]
    capacitance, resistance = read_spef(spef)
    with open(lengths_path) as lengths_file:
        rows = list(csv.reader(lengths_file))
    header = rows[0]
    layer_columns = [header.index(layer) for layer in LAYERS]
    via_columns = [header.index(via) for via in VIAS]

    lengths, cuts, measured_c, measured_r = [], [], [], []
    for row in rows[1:]:
        if row[0] not in capacitance:
            continue
        length = [float(row[column]) / 1000 for column in layer_columns]
        if sum(length) < 20:
            continue
        lengths.append(length)
        cuts.append(sum(float(row[column]) for column in via_columns))
        measured_c.append(capacitance[row[0]])
        measured_r.append(resistance[row[0]])
    lengths = np.array(lengths)
    cuts = np.array(cuts)
    measured_c = np.array(measured_c)
    measured_r = np.array(measured_r)

    per_um_c, *_ = np.linalg.lstsq(lengths, measured_c, rcond=None)
    per_um_r, *_ = np.linalg.lstsq(lengths, measured_r - cuts * VIA_OHMS, rcond=None)
    print(f"nets fitted: {len(measured_c)}")
    print("layer    length_um  cap_fF_per_um  res_ohm_per_um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8s} {lengths[:, index].sum():10.0f} {per_um_c[index] * 1e3:14.4f} {per_um_r[index]:15.4f}")
    total = lengths.sum(axis=0)
    print(f"length-weighted  {(per_um_c * total).sum() / total.sum() * 1e3:14.4f} {(per_um_r * total).sum() / total.sum():15.4f}")
    error = (lengths @ per_um_c - measured_c) / measured_c
    print(f"capacitance error: median {np.median(error):+.3f}, 10% {np.percentile(error, 10):+.3f}, 90% {np.percentile(error, 90):+.3f}")


if __name__ == "__main__":
    main()
