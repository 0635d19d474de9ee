#!/usr/bin/env python3
# Design description writer
import json
import pathlib
import shutil
import subprocess
import sys
import tempfile

root = pathlib.Path(__file__).resolve().parent.parent


def listed(name, base=root):
    lines = (base / name).read_text().split()
    return [line for line in lines if line and not line.startswith("#")]


def run_lines(base):
    return [line.strip() for line in (base / "tb/runs.txt").read_text().splitlines() if line.strip()]


partition = listed("rtl/strip_group.f")
top = listed("rtl/count_core.f")
bench_files = listed("tb/count_core_tb.f")
runs = run_lines(root)

# The ECO's design is the patched copy that make writes into build/eco/src:
# its lists come from applying the patch to a scratch copy here
eco_source = "build/eco/src/"
with tempfile.TemporaryDirectory() as scratch:
    copy = pathlib.Path(scratch)
    shutil.copytree(root / "rtl", copy / "rtl")
    shutil.copytree(root / "tb", copy / "tb")
    with open(root / "eco/saturation_count.patch") as patch_file:
        subprocess.run(["patch", "-d", str(copy), "-p1", "--forward", "--no-backup-if-mismatch", "--quiet"],
                       stdin=patch_file, check=True)
    eco_partition = [eco_source + name for name in listed("rtl/strip_group.f", copy)]
    eco_top = [eco_source + name for name in listed("rtl/count_core.f", copy)]
    eco_bench_files = [eco_source + name for name in listed("tb/count_core_tb.f", copy)]
    eco_runs = run_lines(copy)

# Functional clock period of each speed grade, as the limits give it
grades = {"": 13.333, "_82mhz": 12.121}

common = {
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
    "spec": "doc/spec.rst",
    "model": "tb/cc_model.sv",
    "platform": "sky130hd",
    "goal": {"figure": "area", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

designs = {
    "count_core": {
        "top": "count_core",
        "files": partition + top,
        "bench": {"top": "count_core_tb", "files": bench_files, "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
                  "plusargs": runs},
        "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "strip_group"],
        "flow": {"config": "Makefile", "sdc": ["sdc/count_core_func.sdc"]},
    },
    "count_core_eco": {
        "top": "count_core",
        "files": eco_partition + eco_top,
        "bench": {"top": "count_core_tb", "files": eco_bench_files, "inc": [], "data": [], "seconds": 40,
                  "timescale": "1ns/1ps", "plusargs": eco_runs},
        "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "strip_group"],
        "flow": {"config": "Makefile", "sdc": ["sdc/count_core_func.sdc"]},
        "model": eco_source + "tb/cc_model.sv",
    },
    "strip_group": {
        "top": "strip_group",
        "files": partition,
        "bench": {"top": "count_core_tb", "files": [f for f in top if f not in partition] + bench_files,
                  "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps", "instance": "dut.u_sg0",
                  "plusargs": runs},
        "macros": [],
        "flow": {"config": "Makefile", "sdc": ["sdc/strip_group_func.sdc"]},
    },
}

# Write each description, or with --check compare it with the one on disk
checking = "--check" in sys.argv[1:]
stale = []
for name, body in designs.items():
    for suffix, period in grades.items():
        clocks = [
            {"port": "clk", "period_ns": period, "target_ns": period},
            {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0},
        ]
        text = {"top": body["top"], "files": body["files"], "inc": [], "clocks": clocks, **common,
                "bench": body["bench"], "macros": body["macros"], "flow": body["flow"]}
        if "model" in body:
            text["model"] = body["model"]
        path = root / "designs" / f"{name}{suffix}.json"
        wanted = json.dumps(text, indent=2) + "\n"
        if checking:
            current = path.read_text() if path.exists() else ""
            state = "up to date" if current == wanted else "STALE"
            if current != wanted:
                stale.append(path.name)
            print(f"design_json: {path.relative_to(root)} {state}")
        else:
            path.write_text(wanted)
            print(f"design_json: wrote {path.relative_to(root)} ({len(body['files'])} RTL files, {len(body['bench']['plusargs'])} runs)")
sys.exit(1 if stale else 0)
