#!/usr/bin/env python3
"""Proves a mutated copy of the RTL equal to the RTL at the ports of one unit."""
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def run(command, log, seconds, folder):
    """Runs a command with its output in log; gives None when it runs out of time."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds, env={**os.environ, "TMPDIR": "/tmp"})
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def unit_netlist(job, source, folder, side):
    """Elaborates one side of the proof and turns its clock gates into enables."""
    models = [str(ROOT / os.path.expandvars(name)) for name in job.get("models", [])]
    files = [str(HERE / "clock_gate_cell.sv")] + models + [str(source / name) for name in job["files"]]
    held = "\n".join(f"connect -set {port} 1'b{value}\ndelete -port {job['top']}/{port}"
                     for port, value in job.get("hold", {}).items())
    script = folder / f"{side}.ys"
    script.write_text(f"""read_slang --top {job['top']} {' '.join(files)}
hierarchy -top {job['top']}
proc
flatten
chformal -remove
{held}
opt_clean
write_json {side}.json
""")
    if run(["yosys", "-q", "-l", f"{side}.log", script.name], folder / f"{side}.run.log", 600, folder) != 0:
        sys.exit(f"FAIL {job['name']}: the {side} side was not elaborated ({folder / (side + '.log')})")
    if run([sys.executable, str(HERE / "gated_clocks.py"), "--mark-names", f"{side}.json", f"{side}.enabled.json"],
           folder / f"{side}.gates.log", 600, folder) != 0:
        sys.exit(f"FAIL {job['name']}: the clock gates of the {side} side were not turned into enables")


def register_induction(job, work, top, start, expect):
    """Proves one step from equal registers equal, which a start of zeros begins."""
    # REGISTERS CUT
    # Resets are made synchronous first, so that a reset copy holds its register behind
    # the reset mux and pairs it with the copy that has no reset.
    for side in ("gold", "gate"):
        (work / f"{side}.sync.ys").write_text(f"""read_json {side}.enabled.json
memory_map
opt_clean
async2sync
write_json {side}.sync.json
""")
        if run(["yosys", "-q", "-l", f"{side}.sync.log", f"{side}.sync.ys"], work / f"{side}.sync.run.log", 600, work) != 0:
            sys.exit(f"FAIL {job['name']}: the resets of the {side} side were not made synchronous")
        if run([sys.executable, str(HERE / "registers.py"), f"{side}.sync.json", f"{side}.cut.json"],
               work / f"{side}.cut.log", 600, work) != 0:
            sys.exit(f"FAIL {job['name']}: the registers of the {side} side were not cut ({work / (side + '.cut.log')})")
    ports = []
    for side in ("gold", "gate"):
        design = json.loads((work / f"{side}.cut.json").read_text())
        ports.append({name: len(port["bits"]) for name, port in design["modules"][top]["ports"].items()})
    if ports[0] != ports[1]:
        differing = sorted(set(ports[0].items()) ^ set(ports[1].items()))[:5]
        sys.exit(f"FAIL {job['name']}: the two sides do not have the same registers ({differing})")

    # ONE STEP
    # Both sides read the same registers and inputs. Their outputs and next states are
    # compared, and the logic that the two sides share is merged before it is mapped.
    (work / "step.ys").write_text(f"""read_json gold.cut.json
rename {top} gold
read_json gate.cut.json
rename {top} gate
miter -equiv -flatten -make_assert gold gate step
hierarchy -top step
opt -fast
setundef -undriven -zero
techmap
opt_clean
aigmap
setundef -zero
opt_clean
write_aiger step.aig
""")
    if run(["yosys", "-q", "-l", "step.log", "step.ys"], work / "step.run.log", 900, work) != 0:
        sys.exit(f"FAIL {job['name']}: the step was not built ({work / 'step.log'})")
    result = run(["yosys-abc", "-c", "read_aiger step.aig; print_stats; iprove"], work / "iprove.log",
                 job["induction_seconds"], work)
    seconds = round(time.time() - start)
    text = (work / "iprove.log").read_text() if (work / "iprove.log").exists() else ""
    registers = sum(1 for name in ports[0] if name.startswith("state:"))
    if result == 0 and "UNSATISFIABLE" in text:
        verdict = (f"{job['name']}: EQUAL at the ports of {top}: one step from {registers} equal registers "
                   f"keeps them equal, from a start of zeros ({seconds} s)")
        print(("PASS " if expect == "equal" else "FAIL ") + verdict)
        sys.exit(0 if expect == "equal" else 1)
    if result == 0 and "SATISFIABLE" in text:
        verdict = f"{job['name']}: NOT PROVED, a step from equal registers can part them ({seconds} s)"
        print(("PASS " if expect == "unproved" else "FAIL ") + verdict)
        sys.exit(0 if expect == "unproved" else 1)
    if result is None:
        print(f"FAIL {job['name']}: UNDECIDED, the step was not decided in {job['induction_seconds']} s ({seconds} s)")
    else:
        print(f"FAIL {job['name']}: UNDECIDED, no verdict from the step ({work / 'iprove.log'})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("job", help="folder with mutant.patch and job.json")
    parser.add_argument("--patch", default="mutant.patch", help="patch in the job folder")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--expect", choices=["equal", "different", "unproved"], default="equal",
                        help="different: the bounded search finds a difference; unproved: the register step fails")
    args = parser.parse_args()

    job_folder = pathlib.Path(args.job).resolve()
    job = json.loads((job_folder / "job.json").read_text())
    job["name"] = f"{job_folder.name}/{args.patch}"
    work = pathlib.Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()

    # SCRATCH COPIES
    gold = work / "gold"
    gate = work / "gate"
    for copy in (gold, gate):
        shutil.copytree(ROOT / "rtl", copy / "rtl")
    patch = job_folder / args.patch
    if subprocess.run(["patch", "-s", "-p1", "-d", str(gate), "-i", str(patch)]).returncode != 0:
        sys.exit(f"FAIL {job['name']}: the patch does not apply to rtl/")
    if subprocess.run(["diff", "-q", "-r", str(gold / "rtl"), str(gate / "rtl")],
                      stdout=subprocess.DEVNULL).returncode == 0:
        sys.exit(f"FAIL {job['name']}: the patch changes nothing")

    # BOTH SIDES
    unit_netlist(job, gold, work, "gold")
    unit_netlist(job, gate, work, "gate")
    top = job["top"]
    if job.get("induction") == "registers":
        register_induction(job, work, top, start, args.expect)
    (work / "blacklist.txt").write_text("".join(name + "_n\n" for name in job.get("unpaired", [])))

    # BOUNDED SEARCH FROM A START OF ZEROS
    # Every register starts at 0 in both sides, every input is free, and the outputs are
    # compared in every cycle. These first cycles are the base of the induction below,
    # and a mutant that differs early is found here.
    (work / "miter.ys").write_text(f"""read_json gold.enabled.json
rename {top} gold
read_json gate.enabled.json
rename {top} gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
memory_map
opt_clean
async2sync
setundef -undriven -zero
setundef -init -zero
techmap
opt_clean
dffunmap
aigmap
setundef -zero
opt_clean
write_aiger -zinit miter.aig
""")
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work / "miter.run.log", 900, work) != 0:
        sys.exit(f"FAIL {job['name']}: the miter was not built")
    frames = job["frames"]
    steps = job["induction_steps"]
    if frames < steps:
        sys.exit(f"FAIL {job['name']}: the bounded search must cover the {steps} cycles that the induction takes as equal")
    search = run(["yosys-abc", "-c", f"read_aiger miter.aig; strash; bmc3 -F {frames} -T {job['bmc_seconds']} -v"],
                 work / "bmc.log", job["bmc_seconds"] + 60, work)
    bmc_text = (work / "bmc.log").read_text()
    if search is None or search != 0:
        sys.exit(f"FAIL {job['name']}: the bounded search did not run")
    if "was asserted in frame" in bmc_text:
        line = next(text for text in bmc_text.splitlines() if "was asserted in frame" in text)
        seconds = round(time.time() - start)
        verdict = f"{job['name']}: NOT EQUAL at the ports of {top}: {line.strip()} ({seconds} s)"
        print(("PASS " if args.expect == "different" else "FAIL ") + verdict)
        sys.exit(0 if args.expect == "different" else 1)
    if f"No output asserted in {frames} frames" not in bmc_text:
        sys.exit(f"FAIL {job['name']}: UNDECIDED, the bounded search stopped before {frames} cycles ({work / 'bmc.log'})")

    # INDUCTION OVER PAIRED SIGNALS
    # Every signal of one name in both sides is paired, but for the mutated registers,
    # and the pairs are proved to stay equal once they have been equal for the last
    # few cycles, which the bounded search gives from the start.
    (work / "equiv.ys").write_text(f"""read_json gold.enabled.json
rename {top} gold
read_json gate.enabled.json
rename {top} gate
memory_map
opt_clean
async2sync
equiv_make -blacklist blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq {steps}
equiv_induct -seq {steps}
equiv_status -assert
""")
    induction = run(["yosys", "-q", "-l", "equiv.log", "equiv.ys"], work / "equiv.run.log", job["induction_seconds"], work)
    seconds = round(time.time() - start)
    if induction is None:
        verdict = f"{job['name']}: UNDECIDED, the induction did not finish in {job['induction_seconds']} s ({seconds} s)"
    elif induction == 0:
        verdict = f"{job['name']}: EQUAL at the ports of {top}, from a start of zeros ({seconds} s)"
        print(("PASS " if args.expect == "equal" else "FAIL ") + verdict)
        sys.exit(0 if args.expect == "equal" else 1)
    else:
        verdict = f"{job['name']}: UNDECIDED, pairs left unproved by the induction ({seconds} s, {work / 'equiv.log'})"
    print("FAIL " + verdict)
    sys.exit(1)


if __name__ == "__main__":
    main()
