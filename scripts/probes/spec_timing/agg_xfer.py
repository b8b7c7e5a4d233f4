import re, sys, collections
pat = re.compile(r"XFER (\S+) R=(\d+) req_up=R\+(-?\d+) \| K1=(\d+) \(([\d.]+) ns after req_up\) take_cycle=K1\+(-?\d+) take_load_edge=K1\+(-?\d+) apply=(\S*) cyc K1\+(-?\d+) fc (-?\d+) frame (-?\d+) \(take fc (-?\d+) frame (-?\d+)\) ack_up=K1\+(-?\d+) ack_fc=(-?\d+) take_to_ack=(-?\d+) \| J1=R\+(-?\d+) ack_seen_up=J1\+(-?\d+) \(R\+(-?\d+)\) complete_edge=R\+(-?\d+) result=(\d+) \| req_down=R\+(-?\d+) rs_down=K1\+(-?\d+) ack_down=K1\+(-?\d+) J2=R\+(-?\d+) ack_seen_down=J2\+(-?\d+) \(R\+(-?\d+)\) held_blocks=(\d+) \| K2=K1\+(-?\d+) rs_down=K2\+(-?\d+) ack_down=K2\+(-?\d+)")
names = ["R","req_up","K1","k1_ns","take_cycle","take_load","apply_kind","apply_cyc","apply_fc","apply_frame","take_fc","take_frame","ack_up","ack_fc","take_to_ack","J1","ackseen_up_J1","ackseen_up_R","complete_R","result","req_down_R","rs_down_K1","ack_down_K1","J2","ackseen_down_J2","ackseen_down_R","held","K2","rs_down_K2","ack_down_K2"]
data = collections.defaultdict(list)
for f in sys.argv[1:]:
    for line in open(f):
        m = pat.search(line)
        if not m: continue
        d = dict(zip(names, m.groups()[1:]))
        lab = d["apply_kind"]
        for k in names:
            if k != "apply_kind":
                d[k] = float(d[k]) if k=="k1_ns" else int(d[k])
        # derived
        d["complete_minus_ackseen_up"] = d["complete_R"] - d["ackseen_up_R"]
        d["apply_minus_takeload"] = d["apply_cyc"] - d["take_load"] if d["apply_cyc"] > -100 else None
        d["ack_minus_apply"] = d["ack_up"] - d["apply_cyc"] if d["apply_cyc"] > -100 else None
        d["frame_delta"] = (d["apply_frame"] - d["take_frame"]) % 32 if d["apply_frame"] >= 0 else None
        d["ackdown_minus_ackup_K"] = d["ack_down_K1"] - d["ack_up"]
        d["reqdown_minus_complete"] = d["req_down_R"] - d["complete_R"]
        data[m.group(1)].append(d)
keys = ["req_up","k1_ns","take_cycle","take_load","apply_kind","apply_minus_takeload","apply_fc","frame_delta","ack_up","ack_minus_apply","ack_fc","take_to_ack","J1","ackseen_up_J1","ackseen_up_R","complete_minus_ackseen_up","complete_R","result","reqdown_minus_complete","rs_down_K1","ack_down_K1","ackdown_minus_ackup_K","ackseen_down_J2","ackseen_down_R","held","rs_down_K2","ack_down_K2"]
for lab in sorted(data):
    rows = data[lab]
    out = []
    for k in keys:
        vals = [r[k] for r in rows if r[k] is not None]
        if not vals: continue
        if k=="apply_kind":
            out.append("%s=%s" % (k, "/".join(sorted(set(vals)))))
        elif k=="k1_ns":
            out.append("%s=%.2f..%.2f" % (k, min(vals), max(vals)))
        else:
            mn, mx = min(vals), max(vals)
            out.append("%s=%s" % (k, mn if mn==mx else "%d..%d" % (mn,mx)))
    print("%-28s n=%-3d %s" % (lab, len(rows), " ".join(out)))

print()
for lab in sorted(data):
    rows=data[lab]
    if not lab.startswith("running"): continue
    by={}
    for r in rows:
        if r["frame_delta"] is None: continue
        by.setdefault(r["frame_delta"],[]).append(r["take_fc"])
    print("%-28s " % lab + " ".join("delta %d: take fc %d..%d" % (k, min(v), max(v)) for k,v in sorted(by.items())))
