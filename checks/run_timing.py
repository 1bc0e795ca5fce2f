"""Runs one of the project's timing scripts in OpenROAD for several modes and corners side by side."""

import os
import re
import shlex
import subprocess
from concurrent.futures import ThreadPoolExecutor

from layout_views import PLATFORM_DIR, lef_files, lib_files, missing_files

CHECKS_DIR = os.path.dirname(os.path.abspath(__file__))
STA_RUN = os.environ.get("STA_RUN", "openroad -no_init -exit -threads 1")


def parasitics_kind(layout, spef_pattern):
    if spef_pattern:
        return "spef", "read from " + spef_pattern
    if layout.routed:
        return "extracted", "extracted from the routed wires"
    return "estimated", "estimated from placement, the layout is not routed"


def run_corners(script, layout, runs, out_dir, spef_pattern=None, clocks="propagated", timeout=1800):
    """Output file of each run (label, corner, SDC) and the faults that its log shows; raises SystemExit with a
    FAIL line when a run cannot finish."""
    os.makedirs(out_dir, exist_ok=True)
    kind, _ = parasitics_kind(layout, spef_pattern)
    needed = lef_files() + [path for _, corner, sdc in runs for path in [sdc] + lib_files(corner)]
    absent = missing_files(needed)
    if absent:
        raise SystemExit(f"FAIL missing input {absent[0]}")

    def one(run):
        label, corner, sdc = run
        out = os.path.join(out_dir, f"{label}.tsv")
        if os.path.exists(out):
            os.remove(out)
        env = dict(os.environ)
        env.update({
            "CHECK_LEF_FILES": " ".join(lef_files()),
            "CHECK_LIB_FILES": " ".join(lib_files(corner)),
            "CHECK_DEF": layout.path,
            "CHECK_SDC": sdc,
            "CHECK_PARASITICS": kind,
            "CHECK_SPEF": spef_pattern.replace("CORNER", corner) if spef_pattern
            else os.path.join(out_dir, f"{label}.spef"),
            "CHECK_RC_RULES": os.path.join(PLATFORM_DIR, "rcx_patterns.rules"),
            "CHECK_RC_SETTINGS": os.path.join(PLATFORM_DIR, "setRC.tcl"),
            "CHECK_CORNER": corner,
            "CHECK_CLOCKS": clocks,
            "CHECK_OUT": out,
        })
        log = os.path.join(out_dir, f"{label}.log")
        command = shlex.split(STA_RUN) + [os.path.join(CHECKS_DIR, script)]
        with open(log, "w") as stream:
            try:
                status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                return label, None, f"timed out after {timeout} s, see {log}", None
            except OSError as error:
                return label, None, f"cannot start {command[0]}: {error}", None
        with open(log) as stream:
            lines = stream.readlines()
        errors = [line.strip() for line in lines if line.startswith(("Error", "[ERROR"))]
        # A parasitic line that the timer could not place leaves its net partly unannotated.
        unread = [line.strip() for line in lines if re.search(r"\.spef line \d+", line)]
        if status != 0 or errors or not os.path.exists(out):
            reason = errors[0] if errors else f"exit {status}"
            return label, None, f"{reason}, see {log}", None
        if unread:
            return label, out, None, f"{label}: {len(unread)} lines of parasitics not read ({unread[0]}), see {log}"
        return label, out, None, None

    with ThreadPoolExecutor(max_workers=min(len(runs), 4)) as pool:
        results = list(pool.map(one, runs))
    failed = [(label, reason) for label, _, reason, _ in results if reason]
    if failed:
        raise SystemExit("FAIL " + "; ".join(f"{label} {reason}" for label, reason in failed))
    return {label: out for label, out, _, _ in results}, [unread for _, _, _, unread in results if unread]
