#!/usr/bin/env python3
# Planted faults for the lookup testbenches

import argparse
import os
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor

import run_tests

# Name, file, text to replace, replacement, testbench that must catch it
MUTANTS = [
    ("index bypass removed", "rtl/table/table_memories.sv",
     "a_out[slot] <= bypass[slot] ? bypass_data[slot] :", "a_out[slot] <=", "tb_lookup"),
    ("index bypass ignores the slot enable", "rtl/table/table_memories.sv",
     "bypass[slot] = written[slot] && written_bucket == read_bucket;",
     "bypass[slot] = written != '0 && written_bucket == read_bucket;", "tb_table_memories"),
    ("pool bypass removed", "rtl/table/table_memories.sv",
     "assign pool_bypass = pool_written && pool_written_address[9:0] == pool_read[9:0] &&",
     "assign pool_bypass = 1'b0 && pool_written_address[9:0] == pool_read[9:0] &&", "tb_lookup"),
    ("activity set not merged into the port-B read", "rtl/table/table_memories.sv",
     "activity_b_read_data[map] <= b_raw | (merge ? 16'(1) << merge_bit : 16'h0);",
     "activity_b_read_data[map] <= b_raw;", "tb_table_memories"),
    ("check bits never corrected", "rtl/table/secded.sv",
     "single[1 << check] = 1'b1;",
     "single[1 << check] = 1'b0;", "tb_secded"),
    ("even syndromes taken as single errors", "rtl/table/secded.sv",
     "flip[data] = stage_syndrome == COLUMNS[data*CHECK_W +: CHECK_W];",
     "flip[data] = (stage_syndrome & COLUMNS[data*CHECK_W +: CHECK_W]) == COLUMNS[data*CHECK_W +: CHECK_W];",
     "tb_secded"),
    ("record key not compared", "rtl/table/lookup_pipeline.sv",
     "found     = result.read && !result_uncorrectable && key_equal;",
     "found     = result.read && !result_uncorrectable;", "tb_lookup"),
    ("only the first tag match read", "rtl/table/lookup_pipeline.sv",
     "      next_remaining[0] = issue_rest;", "      next_remaining[0] = '0;", "tb_lookup"),
    ("tag not compared", "rtl/table/lookup_pipeline.sv",
     "compare_match[bank*SLOTS + slot] = int_entry.valid && int_entry.tag == compare_tag;",
     "compare_match[bank*SLOTS + slot] = int_entry.valid;", "tb_lookup"),
    ("sweep ignored", "rtl/table/lookup_pipeline.sv",
     "wait_lookup.sweep <= sweeping;", "wait_lookup.sweep <= 1'b0;", "tb_lookup"),
    ("uncorrectable record answered as a miss", "rtl/table/lookup_pipeline.sv",
     "end else if (bad) begin", "end else if (1'b0) begin", "tb_lookup"),
    ("poison not reported", "rtl/table/lookup_pipeline.sv",
     "poison_valid <= bad;", "poison_valid <= 1'b0;", "tb_lookup"),
    ("activity bit set on a miss", "rtl/table/lookup_pipeline.sv",
     "activity_set <= hit && !result.lookup.sweep;", "activity_set <= !result.lookup.sweep;",
     "tb_lookup"),
    ("requests accepted in reset", "rtl/table/lookup_pipeline.sv",
     "assign request_ready = rst ? '0 : ~held;", "assign request_ready = ~held;", "tb_lookup"),
    ("both pipelines own every pool slot", "rtl/table/lookup_pool_share.sv",
     "assign pool_slot = owner ? 2'b10 : 2'b01;", "assign pool_slot = 2'b11;", "tb_lookup"),
    ("pool address taken from the other pipeline", "rtl/table/lookup_pool_share.sv",
     "assign pool_a_address = owner ? pool_read_address[1] : pool_read_address[0];",
     "assign pool_a_address = owner ? pool_read_address[0] : pool_read_address[1];", "tb_lookup"),
    ("read address one cycle stale", "rtl/table/lookup_pipeline.sv",
     "read_address <= select_ptr(lowest(match_reads), match_ptr);",
     "read_address <= select_ptr(lowest(queue_remaining[0]), queue_ptr[0]);", "tb_lookup"),
    ("waiting request dropped", "rtl/table/lookup_pipeline.sv",
     "held[requester] <= (held[requester] || request_valid[requester]) && !grant[requester];",
     "held[requester] <= request_valid[requester] && !grant[requester];", "tb_lookup"),
]


def run_mutant(index, mutant, folder, jobs, arguments):
    name, path, old, new, bench = mutant
    root = os.path.join(folder, f"mutant{index}")
    shutil.rmtree(root, ignore_errors=True)
    for rtl in run_tests.RTL:
        os.makedirs(os.path.dirname(os.path.join(root, rtl)), exist_ok=True)
        shutil.copy(os.path.join(run_tests.ROOT, rtl), os.path.join(root, rtl))
    text = open(os.path.join(root, path)).read()
    if text.count(old) != 1:
        return name, "error: the text to replace is not found exactly once"
    open(os.path.join(root, path), "w").write(text.replace(old, new))
    binary = run_tests.build(bench, root, root, jobs)
    if binary is None:
        return name, "error: the mutant does not build"
    result = run_tests.run(binary, arguments if bench == "tb_lookup" else [],
                           os.path.join(root, bench + ".log"), 600, echo=False)
    if result is None:
        return name, f"caught by {bench} (no summary line)"
    if result[1] > 0:
        return name, f"caught by {bench} ({result[1]} failed)"
    return name, f"missed by {bench}"


def main():
    parser = argparse.ArgumentParser(description="Check that each planted fault is caught")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("bench_arguments", nargs="*")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    print(f"run_mutants: {len(MUTANTS)} planted faults", flush=True)
    caught = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_mutant, index, mutant, args.build, 2, args.bench_arguments)
                   for index, mutant in enumerate(MUTANTS)]
        for future in futures:
            name, verdict = future.result()
            print(f"run_mutants: {name}: {verdict}", flush=True)
            if verdict.startswith("caught"):
                caught += 1
    print(f"{caught} passed, {len(MUTANTS) - caught} failed")
    return 0 if caught == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
