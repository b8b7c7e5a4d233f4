import re
import sys

# copy of a netlist in which the scan muxes that the change connected select A0 for good
netlist_path, connections_path, output_path = sys.argv[1:4]
muxes = set()
for line in open(connections_path):
    fields = line.split()
    if len(fields) == 4 and fields[1] == "S":
        muxes.add(fields[0])
if not muxes:
    sys.exit("tie_scan_mux: no scan mux in " + connections_path)

text = open(netlist_path).read()
tied = 0
for mux in sorted(muxes):
    pattern = re.compile(r"(sg13g2_mux2_\d+\s+" + re.escape(mux) + r"\s*\((?:[^;]*?))\.S\([^)]*\)", re.S)
    text, count = pattern.subn(r"\1.S(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"tie_scan_mux: no S pin of {mux} in {netlist_path}")
    tied += 1
open(output_path, "w").write(text)
print(f"tie_scan_mux: {tied} scan muxes tied to their functional input in {output_path}")
