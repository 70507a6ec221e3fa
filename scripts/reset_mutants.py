#!/usr/bin/env python3
"""Hand-made mutants of release 1.5's reset fix (each run through the bench and the random-start survey),
of release 1.6's ingress-busy bit (--set busy) and of release 1.7's register-port mend (--set regport),
the last two through the bench."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Each mutant is one edit of the patched sources: file, text, replacement,
# and whether a run must kill it (a survivor allowed by reason would carry
# kill False and the reason as why). The memory enables (a to d) and the
# pick's own copy of the core reset (l) are caught by the checks bound into
# the RTL alone.
MUTANTS = [
    {
        "name": "a_store_read_holdoff",
        "file": "rtl/hrt_tracker.sv",
        "old": "assign store_read_enable[half] = ((port_busy[half] & ~write_collision) | pick_take[half]) & ~rst;",
        "new": "assign store_read_enable[half] = (port_busy[half] & ~write_collision) | pick_take[half];",
        "kill": True,
    },
    {
        "name": "b_store_write_holdoff",
        "file": "rtl/hrt_tracker.sv",
        "old": "assign store_write_enable[half] = a2_valid & (alloc_index[HALF_BITS] == 1'(half)) & ~rst;",
        "new": "assign store_write_enable[half] = a2_valid & (alloc_index[HALF_BITS] == 1'(half));",
        "kill": True,
    },
    {
        "name": "c_queue_read_holdoff",
        "file": "rtl/hrt_egress_queue.sv",
        "old": "assign macro_read = read && !rst;",
        "new": "assign macro_read = read;",
        "kill": True,
    },
    {
        "name": "d_queue_write_holdoff",
        "file": "rtl/hrt_egress_queue.sv",
        "old": "assign macro_write = write && !rst;",
        "new": "assign macro_write = write;",
        "kill": True,
    },
    {
        "name": "e_sync_clear_synchronous",
        "file": "rtl/hrt_reset_sync.sv",
        "old": "always_ff @(posedge clk or negedge rst_n) begin",
        "new": "always_ff @(posedge clk) begin",
        "kill": True,
    },
    {
        "name": "f_reset_set_synchronous",
        "file": "rtl/hrt_reset_ctrl.sv",
        "old": "always_ff @(posedge clk or negedge rst_set_n) begin",
        "new": "always_ff @(posedge clk) begin",
        "kill": True,
    },
    {
        "name": "g_ready_gate_removed",
        "file": "rtl/knifefish_hrt.sv",
        "old": "assign link_cpl_ready = cpl_ready_held && !rst_partition;",
        "new": "assign link_cpl_ready = cpl_ready_held;",
        "kill": True,
    },
    {
        "name": "h_test_mode_set_synced",
        "file": "rtl/hrt_reset_ctrl.sv",
        "old": "assign rst_set_n = test_mode ? rst_n : rst_n_synced;",
        "new": "assign rst_set_n = rst_n_synced;",
        "kill": True,
    },
    {
        "name": "i_core_set_one_edge_late",
        "file": "rtl/hrt_reset_ctrl.sv",
        "old": "      rst_core <= 1'b1;\n    end else begin",
        "new": "      rst_core <= rst_partition;\n    end else begin",
        "kill": True,
    },
    {
        "name": "j_access_start_in_reset",
        "file": "rtl/hrt_regport.sv",
        "old": " && !core_reset_synced;",
        "new": ";",
        "kill": True,
    },
    {
        "name": "k_core_reset_clears_handshake",
        "file": "rtl/hrt_regport.sv",
        "old": "    if (cfg_rst_clk) begin\n      busy <= 1'b0;",
        "new": "    if (cfg_rst_clk || rst_core) begin\n      busy <= 1'b0;",
        "kill": True,
    },
    {
        "name": "l_pick_reads_core_reset",
        "file": "rtl/hrt_egress.sv",
        "old": "assign pick_allowed = !core_reset_synced && !map_request && queue_room;",
        "new": "assign pick_allowed = !rst_core && !map_request && queue_room;",
        "kill": True,
    },
]

# Release 1.6: STATUS.INGRESS_BUSY. Stuck at 0, each stage left out, the
# address decode off by one bit, a write reaching the bit, and a register
# read with the wrong polarity, as a wrong QN in the spare mapping would.
BUSY_MUTANTS = [
    {
        "name": "a_bit_stuck_at_0",
        "file": "rtl/hrt_regport.sv",
        "old": "ADDRESS_STATUS: register_read = {30'd0, ingress_busy, status_core_reset};",
        "new": "ADDRESS_STATUS: register_read = {30'd0, 1'b0, status_core_reset};",
        "kill": True,
    },
    {
        "name": "b_i0_left_out",
        "file": "rtl/hrt_ingress.sv",
        "old": "assign busy = in_valid || head_valid;",
        "new": "assign busy = head_valid;",
        "kill": True,
    },
    {
        "name": "c_i1_left_out",
        "file": "rtl/hrt_ingress.sv",
        "old": "assign busy = in_valid || head_valid;",
        "new": "assign busy = in_valid;",
        "kill": True,
    },
    {
        "name": "d_i2_left_out",
        "file": "rtl/hrt_decode.sv",
        "old": "assign busy = i2_valid || mesh_bnc_valid;",
        "new": "assign busy = mesh_bnc_valid;",
        "kill": True,
    },
    {
        "name": "e_i3_left_out",
        "file": "rtl/hrt_decode.sv",
        "old": "assign busy = i2_valid || mesh_bnc_valid;",
        "new": "assign busy = i2_valid;",
        "kill": True,
    },
    {
        "name": "f_decode_at_0x146",
        "file": "rtl/hrt_regport.sv",
        "old": "ADDRESS_STATUS: register_read = {30'd0, ingress_busy, status_core_reset};",
        "new": "ADDRESS_STATUS: register_read = {31'd0, status_core_reset};\n        10'h146: register_read = {30'd0, ingress_busy, 1'b0};",
        "kill": True,
    },
    {
        "name": "g_decode_ignores_bit_1",
        "file": "rtl/hrt_regport.sv",
        "old": "ADDRESS_RANGE_ENABLE: register_read = 32'(range_enable);",
        "new": "ADDRESS_RANGE_ENABLE: register_read = 32'(range_enable) | {30'd0, ingress_busy, 1'b0};",
        "kill": True,
    },
    {
        "name": "h_write_reaches_bit_1",
        "file": "rtl/hrt_regport.sv",
        "old": "command_addr == ADDRESS_STATUS && command_wdata[0]) begin",
        "new": "command_addr == ADDRESS_STATUS && command_wdata[1]) begin",
        "kill": True,
    },
    {
        "name": "i_in_valid_polarity",
        "file": "rtl/hrt_ingress.sv",
        "old": "assign busy = in_valid || head_valid;",
        "new": "assign busy = !in_valid || head_valid;",
        "kill": True,
    },
    {
        "name": "j_bounce_polarity",
        "file": "rtl/hrt_decode.sv",
        "old": "assign busy = i2_valid || mesh_bnc_valid;",
        "new": "assign busy = i2_valid || !mesh_bnc_valid;",
        "kill": True,
    },
]

# Release 1.7: done held back until the register port's copy of the core
# reset shows the access edge. The check left out, its polarity inverted,
# done raised at the access edge as before the mend, and the start not held
# off while the check is pending.
REGPORT_MUTANTS = [
    {
        "name": "a_check_left_out",
        "file": "rtl/hrt_regport.sv",
        "old": "if (access_checked && !core_reset_synced) begin",
        "new": "if (access_checked) begin",
        "kill": True,
    },
    {
        "name": "b_check_polarity",
        "file": "rtl/hrt_regport.sv",
        "old": "if (access_checked && !core_reset_synced) begin",
        "new": "if (access_checked && core_reset_synced) begin",
        "kill": True,
    },
    {
        "name": "c_done_at_access_edge",
        "file": "rtl/hrt_regport.sv",
        "old": "if (access_checked && !core_reset_synced) begin",
        "new": "if ((register_cycle || map_wait) && !core_reset_synced) begin",
        "kill": True,
    },
    {
        "name": "d_start_during_check",
        "file": "rtl/hrt_regport.sv",
        "old": "!done && !access_made && !access_checked && !core_reset_synced;",
        "new": "!done && !core_reset_synced;",
        "kill": True,
    },
]

# A mutant that changes nothing, to show that a survivor fails the script
NO_OP = {
    "name": "noop",
    "file": "rtl/knifefish_hrt.sv",
    "old": "assign link_cpl_ready = cpl_ready_held && !rst_partition;",
    "new": "assign link_cpl_ready = cpl_ready_held && !rst_partition; ",
    "kill": True,
}

RUN_LINE = re.compile(r"^(test=\S+)\s+(pass|FAIL)\b\s*(?:\d+ ms)?\s*(.*)$")
SURVEY_LINE = re.compile(r"^survey of (\d+) random starts .*: (\d+) pass, (\d+) stop .* alone, (\d+) fail otherwise, (\d+) without")
START_LINE = re.compile(r"^(test=\S+,start=\d+)\s+(.*)$")


RUNS = None
BUDGET = None


def make(source, sim_mk, build, target, period, threads, extra=()):
    command = ["make", "-s", "-C", str(source), "-f", str(sim_mk), f"SIM_BUILD={build}",
               f"SIM_PERIOD_NS={period}", f"SIM_THREADS={threads}", target, *extra]
    if RUNS:
        command.append(f"SIM_RUNS={RUNS}")
    if BUDGET:
        command.append(f"SIM_BUDGET_S={BUDGET}")
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return done.returncode, done.stdout


def first_error(log):
    if not log.exists():
        return ""
    for line in log.read_text(errors="replace").splitlines():
        if re.search(r"BENCH FAIL|%Error|^ERROR|Assertion failed", line):
            return line.strip()
    return ""


def bench(source, sim_mk, build, period, threads):
    code, text = make(source, sim_mk, build, "sim-verilator", period, threads)
    runs = {}
    for line in text.splitlines():
        found = RUN_LINE.match(line.strip())
        if found:
            detail = found.group(3).strip()
            # An assertion of the design or a bound check stops the run with no BENCH FAIL
            if found.group(2) != "pass" and not detail:
                detail = first_error(build / "logs" / "verilator" / f"{found.group(1)}.log")
            runs[found.group(1)] = (found.group(2), detail)
    if not runs:
        runs["build"] = ("FAIL", text.strip().splitlines()[-1] if text.strip() else f"make exit {code}")
    return runs


def survey(source, sim_mk, build, period, threads):
    code, text = make(source, sim_mk, build, "sim-random-start-survey", period, threads)
    summary = None
    failures = []
    for line in text.splitlines():
        found = SURVEY_LINE.match(line.strip())
        if found:
            summary = tuple(int(value) for value in found.groups())
        start = START_LINE.match(line.strip())
        if start and start.group(2) != "pass":
            failures.append(f"{start.group(1)}: {start.group(2)}")
    if summary is None:
        failures.append(text.strip().splitlines()[-1] if text.strip() else f"make exit {code}")
    return summary, failures


def apply(mutant, source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, ignore=shutil.ignore_patterns("applied", "inputs.sum"))
    if mutant is None:
        return
    path = target / mutant["file"]
    text = path.read_text()
    count = text.count(mutant["old"])
    if count != 1:
        raise SystemExit(f"{mutant['name']}: the text to change occurs {count} times in {mutant['file']}")
    path.write_text(text.replace(mutant["old"], mutant["new"]))


def judge(mutant, arguments):
    name = mutant["name"] if mutant else "unchanged"
    work = arguments.work / name
    source = work / "src"
    apply(mutant, arguments.source, source)
    result = {"name": name, "kill": mutant["kill"] if mutant else None, "why": (mutant or {}).get("why", "")}
    result["runs"] = bench(source, arguments.sim_mk, work / "sim", arguments.period, arguments.threads)
    if arguments.no_survey:
        result["survey"], result["survey_failures"] = None, []
    else:
        result["survey"], result["survey_failures"] = survey(source, arguments.sim_mk, work / "sim",
                                                             arguments.period, arguments.threads)
    failed = [f"{run}: {detail}" for run, (verdict, detail) in result["runs"].items() if verdict != "pass"]
    survey_hit = result["survey"] is not None and sum(result["survey"][2:]) > 0
    result["failed_runs"] = failed
    result["killed"] = bool(failed) or survey_hit or (result["survey"] is None and bool(result["survey_failures"]))
    return result


def report(result):
    verdict = "killed" if result["killed"] else "survived"
    print(f"{result['name']}: {verdict}")
    for line in result["failed_runs"]:
        print(f"  bench {line}")
    if result["survey"] is not None:
        starts, passed, collided, other, unjudged = result["survey"]
        print(f"  survey {passed} of {starts} pass, {collided} collide, {other} fail otherwise, {unjudged} without a verdict")
    for line in result["survey_failures"][:3]:
        print(f"  survey {line}")
    if not result["killed"] and result["why"]:
        print(f"  expected to survive: {result['why']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=pathlib.Path, default=pathlib.Path("build/release_1_5/src"),
                        help="patched sources (rtl, sim, model, tb)")
    parser.add_argument("--sim-mk", type=pathlib.Path, default=pathlib.Path("tools/sim.mk"))
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/reset_mutants"))
    parser.add_argument("--period", default="1.052")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=1, help="mutants run at once")
    parser.add_argument("--only", nargs="*", help="names or name prefixes (a, b, ...)")
    parser.add_argument("--no-survey", action="store_true")
    parser.add_argument("--no-baseline", action="store_true")
    parser.add_argument("--noop", action="store_true", help="add a mutant that changes nothing")
    parser.add_argument("--set", choices=("reset", "busy", "regport"), default="reset",
                        help="release 1.5's reset mutants, release 1.6's ingress-busy mutants or release "
                        "1.7's register-port mutants")
    parser.add_argument("--runs", help="the bench's runs, as the simulation makefile names them, "
                        "in place of its own list")
    parser.add_argument("--budget", type=int, help="seconds that the bench's runs may take together")
    arguments = parser.parse_args()
    global RUNS, BUDGET
    RUNS = arguments.runs
    BUDGET = arguments.budget
    arguments.source = arguments.source.resolve()
    arguments.sim_mk = arguments.sim_mk.resolve()
    arguments.work = arguments.work.resolve()

    mutants = {"reset": MUTANTS, "busy": BUSY_MUTANTS, "regport": REGPORT_MUTANTS}[arguments.set]
    chosen = [mutant for mutant in mutants
              if not arguments.only or any(mutant["name"].startswith(prefix) for prefix in arguments.only)]
    if arguments.noop:
        chosen.append(NO_OP)

    # The unchanged sources must pass every run first
    if not arguments.no_baseline:
        baseline = judge(None, arguments)
        if baseline["killed"]:
            report(baseline)
            print("the unchanged sources fail, so no mutant can be judged")
            return 2
        print("unchanged: every run and every start passes")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda mutant: judge(mutant, arguments), chosen))

    for result in results:
        report(result)
    missed = [result["name"] for result in results if result["kill"] and not result["killed"]]
    killed = sum(result["killed"] for result in results)
    print(f"{killed} of {len(results)} mutants killed; must be killed and survived: {', '.join(missed) or 'none'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
