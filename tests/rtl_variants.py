#!/usr/bin/env python3
"""Applies each listed change to a throwaway copy of the RTL and requires its test to fail."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KEYS = ("variant", "file", "from", "to", "test", "expect")


class ListError(ValueError):
    pass


def read_variants(path):
    variants = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key not in KEYS or not value.strip():
            raise ListError(f"{path}:{number}: cannot read {line!r}")
        if key == "variant":
            current = {"variant": value.strip(), "line": number}
            variants.append(current)
        elif current is None or key in current:
            raise ListError(f"{path}:{number}: {key} outside a variant or given twice")
        else:
            current[key] = value if key in ("from", "to") else value.strip()
    for variant in variants:
        missing = [key for key in KEYS if key not in variant]
        if missing:
            raise ListError(f"{path}:{variant['line']}: variant {variant['variant']} lacks {', '.join(missing)}")
    return variants


def copy_rtl(variant, work):
    rtl = work / "rtl"
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(ROOT / "rtl", rtl)
    target = work / variant["file"]
    if not variant["file"].startswith("rtl/") or not target.is_file():
        raise ListError(f"variant {variant['variant']}: {variant['file']} is not an RTL file")
    text = target.read_text()
    if text.count(variant["from"]) != 1:
        raise ListError(f"variant {variant['variant']}: the text to change occurs {text.count(variant['from'])} "
                        f"times in {variant['file']}, not once")
    target.write_text(text.replace(variant["from"], variant["to"]))
    return rtl


def run_unit(variant, rtl, work, jobs):
    _, subtractors = variant["test"].split()[1].split("=")
    environment = dict(os.environ, RTL=str(rtl), UNIT_BUILD=str(work / "unit"), UNITS="qdp_part",
                       PART_SUBTRACTORS=subtractors)
    result = subprocess.run(["bash", str(ROOT / "tests/unit/run.sh")], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    if re.search(r"FAIL: qdp_part_s\d+ build", output):
        raise ListError(f"variant {variant['variant']}: the unit test did not build\n{output[-2000:]}")
    return result.returncode != 0, output


def run_bench(variant, rtl, work, jobs):
    design = json.loads((ROOT / "designs/qdp_top.json").read_text())
    sources = [str(rtl / name[4:]) if name.startswith("rtl/") else str(ROOT / name)
               for name in design["files"] + design["bench"]["files"]]
    build = work / "bench"
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(jobs), "--Mdir", str(build), "--top-module", "qdp_top_tb", "-o",
               "bench", str(ROOT / "tests/models/icg_cell.sv"), str(rtl / "macros/fakeregfile_128x64.sv"),
               str(rtl / "macros/fakeregfile_64x64.sv")] + sources
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    if built.returncode != 0:
        raise ListError(f"variant {variant['variant']}: the bench did not build\n{built.stdout[-2000:]}")
    plusargs = variant["test"].split()[1:] + ["+period_ns=0.909"]
    result = subprocess.run([str(build / "bench")] + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    return "BENCH FAIL" in output or result.returncode != 0, output


def check(path, work_root, jobs):
    status = 0
    for variant in read_variants(path):
        work = work_root / variant["variant"]
        kind = variant["test"].split()[0]
        if kind not in ("unit", "bench"):
            raise ListError(f"variant {variant['variant']}: no test kind {kind}")
        rtl = copy_rtl(variant, work)
        failed, output = (run_unit if kind == "unit" else run_bench)(variant, rtl, work, jobs)
        (work / "test.log").write_text(output)
        if failed and variant["expect"] in output:
            print(f"PASS {variant['variant']}: {variant['test']} fails with '{variant['expect']}'")
        else:
            print(f"FAIL {variant['variant']}: {variant['test']} did not fail with '{variant['expect']}' "
                  f"(log {work / 'test.log'})")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="*", type=Path, default=[ROOT / "tests/cases/rtl_variants.txt"])
    parser.add_argument("--bad", type=Path, default=ROOT / "tests/cases/rtl_variants_bad.txt",
                        help="variants that change nothing a test sees, which the check must refuse")
    parser.add_argument("--work", type=Path, default=ROOT / "build/rtl_variants")
    parser.add_argument("-j", "--jobs", type=int, default=int(os.environ.get("BENCH_JOBS", "4")))
    arguments = parser.parse_args()

    for tool in ("verilator", "bash"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1

    try:
        status = 0
        for path in arguments.lists:
            status |= check(path, arguments.work, arguments.jobs)
        with open(os.devnull, "w") as quiet:
            saved = sys.stdout
            sys.stdout = quiet
            try:
                refused = check(arguments.bad, arguments.work / "bad", arguments.jobs) != 0
            finally:
                sys.stdout = saved
        if refused:
            print("PASS the variant check refuses a change that no test sees")
        else:
            print("FAIL the variant check accepts a change that no test sees")
            status = 1
    except (ListError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: {error}")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
