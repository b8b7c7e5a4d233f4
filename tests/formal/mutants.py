#!/usr/bin/env python3
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# name: (source, module, renamed module, line as written, line as mutated)
# each edit must match exactly one line of the frozen rtl
TEXT_MUTANTS = {
    # the bin read enable is never cleared after read 31
    "read_enable_held": (
        "rtl/ifft32.sv", "ifft32", "ifft32_mutant",
        "      if (busy_q && step_q == READ_LAST) begin",
        "      if (1'b0 && step_q == READ_LAST) begin",
    ),
    # bad input: the read enable falls one read early, so bin 31 is never read
    "read_enable_early": (
        "rtl/ifft32.sv", "ifft32", "ifft32_mutant",
        "      if (busy_q && step_q == READ_LAST) begin",
        "      if (busy_q && step_q == READ_LAST - 7'd1) begin",
    ),
    # the coefficient memory is enabled in every cycle
    "coef_enable_high": (
        "rtl/synth_filter.sv", "synth_filter", "synth_filter_mutant",
        "  assign coef_en = reading | coef_issue;",
        "  assign coef_en = 1'b1;",
    ),
    # bad input: ring accesses never reach the coefficient memory
    "coef_enable_schedule": (
        "rtl/synth_filter.sv", "synth_filter", "synth_filter_mutant",
        "  assign coef_en = reading | coef_issue;",
        "  assign coef_en = reading;",
    ),
}

# stage-1 booth rows: digit bit of real_digits_q that selects the doubled delayed_im_wide
# the mutant run sets bit 9 of that multiplexer's B input (bit 8 of delayed_im_wide) to 1 on the netlist, where
# each of the eight calls of booth_row has a multiplexer of its own; booth_row.sby checks the same pair of bits
ROW_MUTANTS = {
    "row3_doubled_bit8": 21,
    # bad input: the same change in row 2
    "row2_doubled_bit8": 18,
}

ROW_READ = ("read_slang tests/formal/kit_models.sv rtl/ihp/clock_gate.sv rtl/ifft32.sv --top ifft32; "
            "hierarchy -top ifft32; proc; opt; wreduce; opt_clean")


def text_mutant(outdir, name, source, module, renamed, original, mutated):
    lines = (ROOT / source).read_text().split("\n")
    hits = [i for i, line in enumerate(lines) if line == original]
    if len(hits) != 1:
        sys.exit(f"mutants.py: {name}: {len(hits)} lines of {source} read '{original.strip()}', not one")
    lines[hits[0]] = mutated
    headers = [i for i, line in enumerate(lines) if line.split("(")[0].split("#")[0].split() == ["module", module]]
    if len(headers) != 1:
        sys.exit(f"mutants.py: {name}: no single 'module {module}' line in {source}")
    lines[headers[0]] = lines[headers[0]].replace(f"module {module}", f"module {renamed}", 1)
    (outdir / f"{name}.sv").write_text("\n".join(lines))
    print(f"{name}: {source} line {hits[0] + 1}, module {renamed}")


def row_mutant(outdir, name, select_bit):
    netlist = outdir / "ifft32.json"
    if not netlist.exists():
        log = outdir / "ifft32.log"
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", f"{ROW_READ}; write_json {netlist}"], cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            sys.exit(f"mutants.py: yosys failed, see {log}")
    module = json.loads(netlist.read_text())["modules"]["ifft32"]
    nets = module["netnames"]
    select = nets["g_stage[1].g_general.real_digits_q"]["bits"][select_bit]
    multiplicand = nets["g_stage[1].g_general.delayed_im_wide"]["bits"][8]
    cells = [cell_name for cell_name, cell in module["cells"].items()
             if cell["type"] == "$mux"
             and cell["connections"]["S"] == [select]
             and len(cell["connections"]["B"]) > 9
             and cell["connections"]["B"][9] == multiplicand]
    if len(cells) != 1:
        sys.exit(f"mutants.py: {name}: {len(cells)} multiplexers select delayed_im_wide[8] on digit bit "
                 f"{select_bit}, not one")
    width = len(module["cells"][cells[0]]["connections"]["B"])
    print(f"{name}: {cells[0]}, pin B bit 9 of {width}, select real_digits_q[{select_bit}]")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: mutants.py OUTDIR")
    outdir = pathlib.Path(sys.argv[1]).resolve()
    outdir.mkdir(parents=True, exist_ok=True)
    (outdir / "ifft32.json").unlink(missing_ok=True)
    for name, (source, module, renamed, original, mutated) in TEXT_MUTANTS.items():
        text_mutant(outdir, name, source, module, renamed, original, mutated)
    for name, select_bit in ROW_MUTANTS.items():
        row_mutant(outdir, name, select_bit)


if __name__ == "__main__":
    main()
