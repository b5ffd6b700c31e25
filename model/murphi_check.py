#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TIME_LIMIT = 300

STAGING = "txbm_staging.m"
PIPELINE = "txbm_pipeline.m"

# The marker and STOP runs give both channels a depth of 1 to stay within the time limit.
MARKER = [
    ("  PAGES: 3;", "  PAGES: 2;"),
    ("  DEPTH_0: 2;           -- depth of channel 0, the channel that STOP takes", "  DEPTH_0: 1;"),
    ("  LOSSES: 0;            -- 1 when a landing of channel 1 may lose its second half", "  LOSSES: 1;"),
]
STOP = [
    ("  PAGES: 3;", "  PAGES: 2;"),
    ("  DEPTH_0: 2;           -- depth of channel 0, the channel that STOP takes", "  DEPTH_0: 1;"),
    ("  STOPS: 0;             -- STOP packets for channel 0 in one run", "  STOPS: 1;"),
]

# The RTL samples the drop in F3, together with a drop decided in the same cycle, and F4 follows
# that sample.
F3_DROP = MARKER + [
    ("    stopped: boolean;   -- sampled in F3", "    stopped: boolean; dropped: boolean;"),
    ("        set_stage.stopped := stopped[c];",
     "        set_stage.stopped := stopped[c]; set_stage.dropped := dropping[c] | (drop_now & drop_channel = c);"),
    ("    if !set_stage.sop & (dropping[set_channel] | (drop_now & drop_channel = set_channel)) then",
     "    if !set_stage.sop & set_stage.dropped then"),
]

# RUNS
# Each run is a model, the lines a mutant replaces (each must occur exactly once) and the outcome:
# "pass", or text that the first error must contain.

RUNS = [
    ("staging", STAGING, [], "pass"),
    ("pipeline", PIPELINE, [], "pass"),
    ("pipeline_marker", PIPELINE, MARKER, "pass"),
    ("pipeline_stop", PIPELINE, STOP, "pass"),

    ("staging_engine_frees_aborted_pages", STAGING, [
        ("      drop[c] := true;",
         "      drop[c] := true; if chain[c].count > 0 then free_page(chain[c].pages[0]); end;"),
    ], 'invariant "every page has exactly one owner" failed'),
    ("staging_drain_misses_handshake", STAGING, [
        ("  if hold_valid then drain := drain + 1; end;", ""),
    ], "a read from before the core reset landed"),
    ("staging_lost_frame_fetched_on", STAGING, [
        ("  if engine[c].state = DATA & engine[c].seq = read.seq then", "  if false then"),
    ], "FRAME_DONE out of frame order"),
    ("staging_kick_forgotten", STAGING, [
        ("      engine[c].reread := true;", "      engine[c].reread := false;"),
    ], "deadlock"),

    ("pipeline_whole_entry_written_back", PIPELINE, [
        ("    status[staged.channel].rows[slot].valid := false;",
         "    status[staged.channel].rows := staged.entry.rows; status[staged.channel].rows[slot].valid := false;"),
    ], 'invariant "no row lost" failed'),
    ("pipeline_no_forward_from_n1", PIPELINE, [
        ("        rows[s] := e.rows[s].valid | (forward.valid & forward.channel = c & (forward.slot = s | forward.double));",
         "        rows[s] := e.rows[s].valid;"),
    ], "stale or repeated row"),
    ("pipeline_context_no_wait", PIPELINE, [
        ("  return (c1.valid & c1.channel = c) | (c2.valid & c2.channel = c);", "  return false;"),
    ], 'invariant "context matches the chain" failed'),
    ("pipeline_copies_back_to_back", PIPELINE, [
        ("  if f1.valid & !in_f2 & !bank_held then", "  if f1.valid & !bank_held then"),
    ], "segment write stage busy"),
    ("pipeline_no_forward_n2_no_same_cycle_discard", PIPELINE, [
        ("      now := set_valid & set_channel = c & (set_slot = slot | set_stage.double) & (set_stage.sop | !dropping[c]);",
         "      now := false;"),
        ("    if !set_stage.sop & (dropping[set_channel] | (drop_now & drop_channel = set_channel)) then",
         "    if !set_stage.sop & dropping[set_channel] then"),
    ], "stale or repeated row"),
    ("pipeline_no_same_cycle_discard", PIPELINE, [
        ("    if !set_stage.sop & (dropping[set_channel] | (drop_now & drop_channel = set_channel)) then",
         "    if !set_stage.sop & dropping[set_channel] then"),
    ], "pass"),
    ("pipeline_no_forward_n2", PIPELINE, [
        ("      now := set_valid & set_channel = c & (set_slot = slot | set_stage.double) & (set_stage.sop | !dropping[c]);",
         "      now := false;"),
    ], "pass"),
    ("pipeline_setup_during_copy", PIPELINE, STOP + [
        ("      c1_allowed := held[c] = 0 & segment_empty(c) & !busy[c];",
         "      c1_allowed := held[c] = 0 & segment_empty(c);"),
    ], "row of the stopped chain committed after SETUP"),

    ("pipeline_second_copy_before_empty", PIPELINE, [
        ("  return single[c] & segment_empty(c) & urgent[c];",
         "  return single[c] & !status[c].drop & !stopped[c];"),
    ], 'invariant "a request with a copy of its channel in flight is urgent" failed'),
    ("pipeline_second_copy_same_row", PIPELINE, [
        ("      if other_after_s3[c] then c1_slot := 1 - c1_slot; end;", ""),
    ], "failed"),
    ("pipeline_second_copy_while_dropping", PIPELINE, [
        ("  return single[c] & segment_empty(c) & urgent[c];",
         "  return single[c] & segment_empty(c) & !stopped[c];"),
    ], "pass"),
    ("pipeline_busy_cleared_at_any_commit", PIPELINE, [
        ("      busy[c] := other_busy[c];", "      busy[c] := false;"),
    ], "failed"),
    ("pipeline_urgent_kept_while_dropping", PIPELINE, [
        ("        urgent[c] := false;", ""),
    ], 'invariant "a dropping or stopped channel is never urgent" failed'),
    ("pipeline_urgent_kept_after_marker", PIPELINE, MARKER + [
        ("        urgent[set_channel] := false;", ""),
    ], 'invariant "a dropping or stopped channel is never urgent" failed'),
    ("pipeline_urgent_passes_own_channel", PIPELINE, [
        ("        if op.urgent & !queued_urgent() & !queued(c) & (!f1.valid | (!f1.urgent & f1.channel != c)) then",
         "        if op.urgent & !queued_urgent() & (!f1.valid | (!f1.urgent & f1.channel != c)) then"),
    ], "pass"),
    ("pipeline_urgent_marks_no_older_copy", PIPELINE, [
        ("                if queue.copies[i].channel = c then queue.copies[i].urgent := true; end;", ""),
    ], "pass"),
    ("pipeline_no_urgent_queue_entry", PIPELINE, [
        ("  QUEUE: 3;             -- copy queue, one entry more than plain picks can fill", "  QUEUE: 2;"),
    ], "pass"),
    ("pipeline_marker_not_held_in_f3", PIPELINE, MARKER + [
        ("      wait := k.copy & macro_busy & (read_slot = k.slot | k.double);",
         "      wait := k.copy & !k.marker & macro_busy & (read_slot = k.slot | k.double);"),
    ], "pass"),
    ("pipeline_drop_sampled_in_f3", PIPELINE, F3_DROP, "pass"),
    ("pipeline_drop_sampled_in_f3_marker_not_held", PIPELINE, F3_DROP + [
        ("      wait := k.copy & macro_busy & (read_slot = k.slot | k.double);",
         "      wait := k.copy & !k.marker & macro_busy & (read_slot = k.slot | k.double);"),
    ], "pass"),
    ("pipeline_trigger_counts_double_once", PIPELINE, [
        ("            op.rows := 2;", "            op.rows := 1;"),
    ], "depth-1 fetch above its level"),
]


def mutate(text, replacements):
    lines = text.split("\n")
    for old, new in replacements:
        hits = [i for i, line in enumerate(lines) if line == old]
        if len(hits) != 1:
            raise SystemExit(f"mutant line found {len(hits)} times: {old.strip()}")
        lines[hits[0]] = new
    return "\n".join(lines)


def first_error(log):
    match = re.search(r"error trace for the error:\s*\n\s*\n\s*(.+)", log)
    if match:
        return match.group(1).strip()
    match = re.search(r"^\s*(cover .* not hit)", log, re.M)
    return match.group(1) if match else ""


def trace_length(log):
    start = log.find("error trace for the error")
    return log.count("\nRule ", start) if start >= 0 else 0


def run(name, model, replacements, expect, build, threads, memory):
    source = (HERE / model).read_text()
    if replacements:
        source = mutate(source, replacements)
    model_file = build / f"{name}.m"
    model_file.write_text(source)
    # Unpacked states and no scalarset schedules save about a tenth of the time. A trace may then
    # rename the pages between two steps.
    options = ["--threads", str(threads), "--set-capacity", str(memory), "--pack-state", "off",
               "--scalarset-schedules", "off"]
    if model == PIPELINE:
        # every cycle has an enabled input, so stalls are bounded by invariants instead
        options += ["--deadlock-detection", "off"]
    subprocess.run(["rumur", *options, "--output", str(build / f"{name}.c"), str(model_file)], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(build / name), str(build / f"{name}.c"), "-lpthread"],
                   check=True)

    start = time.monotonic()
    try:
        done = subprocess.run([str(build / name)], capture_output=True, text=True, timeout=TIME_LIMIT)
        log = done.stdout + done.stderr
        timed_out = False
    except subprocess.TimeoutExpired as expired:
        log = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        timed_out = True
    seconds = time.monotonic() - start
    (build / f"{name}.log").write_text(log)

    states = re.findall(r"(\d+) states, (\d+) rules fired", log)
    states = states[-1][0] if states else "?"
    clean = "No error found." in log and not timed_out
    error = first_error(log)
    if timed_out:
        outcome, ok = f"time-out after {TIME_LIMIT} s", False
    elif expect == "pass":
        outcome, ok = ("pass" if clean else f"error: {error}"), clean
    else:
        ok = not clean and expect in error
        outcome = f"error after {trace_length(log)} steps: {error}" if error else "no error"
    return ok, f"{'ok  ' if ok else 'FAIL'} {name:46s} {states:>10s} states {seconds:7.1f} s  {outcome}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/model")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--memory", type=int, default=2 << 30, help="bytes of Rumur's state set")
    parser.add_argument("--only", nargs="*", help="names of the runs to do")
    args = parser.parse_args()

    if not shutil.which("rumur"):
        print("FAIL rumur not found (apt-get install rumur)")
        return 1
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    failures = 0
    for name, model, replacements, expect in RUNS:
        if args.only and name not in args.only:
            continue
        ok, line = run(name, model, replacements, expect, build, args.threads, args.memory)
        print(line, flush=True)
        failures += not ok
    print("murphi checks passed" if failures == 0 else f"murphi checks FAILED: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
