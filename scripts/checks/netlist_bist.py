#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys

CHECK = "netlist_bist"
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tb", "netlist_bist_tb.sv")
STUCK_MODELS = os.path.join(ROOT, "tests", "cases", "checks", "sram_stuck_bit.sv")
STATUS_BIST_DONE = 5
STATUS_BIST_FAIL = 6
CLOCK_TO_Q = 0.1


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def run(command, timeout, what):
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                   start_new_session=True)
    except FileNotFoundError:
        fail(f"{command[0]} is not on the path")
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail(f"{what} timed out after {timeout} s")
    if process.returncode != 0:
        print((stdout + stderr)[-3000:])
        fail(f"{what} stopped with status {process.returncode}")
    return stdout


# the kit's flops and latches change Q in the delta of their clock edge, so that a register a few
# clock buffers or a clock gate further down the tree takes the new value of a register on an
# earlier branch at the same edge; their copy here changes Q a step after the edge
def cell_models(kit, work):
    source = f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    if not os.path.exists(source):
        fail(f"cannot read {source}")
    cells = re.split(r"(?=^module\s)", open(source).read(), flags=re.M)
    late = 0
    for index, cell in enumerate(cells):
        if not re.search(r"^\s*ihp_(dff|latch)", cell, re.M) or re.search(r"\bGCLK\b", cell):
            continue
        cells[index], count = re.subn(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #{CLOCK_TO_Q} (\2, ", cell, flags=re.M)
        if count == 0:
            fail(f"{source}: {cell.split()[1]} drives no Q through a buf")
        late += 1
    if late == 0:
        fail(f"{source} holds no flop or latch")
    model = os.path.join(work, "sg13g2_stdcell.v")
    with open(model, "w") as copy:
        copy.write("".join(cells))
    return model


def kit_models(macros, stuck, work):
    kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
    models = [cell_models(kit, work),
              f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
              f"{kit}/sg13g2_io/verilog/sg13g2_io.v",
              f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    # the stuck-bit build replaces the kit's thin macro shells and keeps its behavioural core
    if stuck:
        models.append(STUCK_MODELS)
    else:
        models += [f"{kit}/sg13g2_sram/verilog/{macro}.v" for macro in macros]
    for model in models:
        if not os.path.exists(model):
            fail(f"cannot read {model}")
    return models


def build(name, netlist, macros, stuck, work, timeout):
    binary = os.path.join(work, f"{name}.vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "netlist_bist_tb", "-o", binary,
         BENCH, netlist, *kit_models(macros, stuck, work)], timeout, f"iverilog for the {name} build")
    return binary


def simulate(binary, name, plusargs, work, timeout):
    output = run(["vvp", "-n", binary, *plusargs], timeout, f"the {name} run")
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        log.write(output)
    errors = re.findall(r"^BIST (?:ERROR|TIMEOUT) (.*)$", output, re.M)
    done = re.search(r"^BIST DONE cycles (\d+) bist_fail (\S+) first_fail (-?\d+)$", output, re.M)
    status = re.search(r"^BIST STATUS ([0-9a-fA-FxXzZ]{8})$", output, re.M)
    cleared = re.search(r"^BIST CLEARED bist_done (\S+)$", output, re.M)
    result = {
        "errors": errors,
        "stuck": re.findall(r"^STUCK (.*)$", output, re.M),
        "ended": re.search(r"^BIST END$", output, re.M) is not None,
        "cycles": int(done.group(1)) if done else None,
        "fail_pin": done.group(2) if done else None,
        "first_fail": int(done.group(3)) if done else None,
        "status": status.group(1) if status else None,
        "cleared": cleared.group(1) if cleared else None,
    }
    if not result["ended"] and not errors:
        print(output[-3000:])
        result["errors"] = ["the bench stopped before its end"]
    return result


def status_bit(result, bit):
    text = result["status"]
    if text is None or re.search(r"[xXzZ]", text):
        return None
    return (int(text, 16) >> bit) & 1


# what a fault-free run must show; an empty list passes
def good_problems(result, minimum, maximum):
    problems = list(result["errors"])
    if result["cycles"] is None:
        return problems or ["bist_done never rose"]
    if not minimum <= result["cycles"] <= maximum:
        problems.append(f"bist_done rose after {result['cycles']} cycles, outside {minimum} to {maximum}")
    if result["fail_pin"] != "0" or result["first_fail"] != -1:
        problems.append(f"bist_fail {result['fail_pin']} at the end, first high at cycle {result['first_fail']}")
    if status_bit(result, STATUS_BIST_DONE) != 1 or status_bit(result, STATUS_BIST_FAIL) != 0:
        problems.append(f"STATUS {result['status']} at the end of BIST")
    if result["cleared"] != "0":
        problems.append(f"bist_done {result['cleared']} after bist_en fell")
    return problems


def fault_problems(result):
    problems = list(result["errors"])
    if len(result["stuck"]) != 1:
        problems.append(f"the stuck bit landed in {len(result['stuck'])} macros, not one")
    if result["cycles"] is None:
        return problems or ["bist_done never rose"]
    if result["fail_pin"] != "1":
        problems.append(f"bist_fail {result['fail_pin']} at the end")
    if status_bit(result, STATUS_BIST_FAIL) != 1:
        problems.append(f"STATUS {result['status']} at the end of BIST")
    if result["cleared"] != "0":
        problems.append(f"bist_done {result['cleared']} after bist_en fell")
    return problems


def parse_fault(option, text):
    fields = text.split(":")
    if len(fields) != 4 or not all(field.isdigit() for field in fields[1:]) or fields[3] not in ("0", "1"):
        fail(f"{option} {text}: expected INSTANCE:WORD:BIT:VALUE")
    return fields


def main():
    parser = argparse.ArgumentParser(description="memory BIST from the pins on a netlist (Icarus, kit models)")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--work", default="build/netlist_tests/bist")
    parser.add_argument("--fault", action="append", default=[],
                        help="INSTANCE:WORD:BIT:VALUE, a run with that bit stuck, which must raise bist_fail")
    parser.add_argument("--good-fault", help="INSTANCE:WORD:BIT:VALUE put into the fault-free run, "
                                             "which must then fail")
    parser.add_argument("--min-cycles", type=int, default=5120, help="ten operations on each of 512 words")
    parser.add_argument("--max-cycles", type=int, default=5376)
    parser.add_argument("--timeout-cycles", type=int, default=20480)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    faults = [parse_fault("--fault", text) for text in args.fault]

    try:
        netlist = open(args.netlist).read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")
    if not re.search(r"^\s*module\s+doris_chip\b", netlist, re.M):
        fail(f"{args.netlist} has no module doris_chip")
    placed = re.findall(r"^\s*(RM_IHPSG13_1P_\w+)\s", netlist, re.M)
    macros = sorted(set(placed))
    instances = len(placed)
    if not macros:
        fail(f"{args.netlist} holds no SRAM macro")

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    timeout_plusarg = f"+timeout_cycles={args.timeout_cycles}"

    # fault-free run
    good_plusargs = [timeout_plusarg]
    if args.good_fault:
        instance, word, bit, value = parse_fault("--good-fault", args.good_fault)
        good_plusargs += [f"+stuck_macro={instance}", f"+stuck_word={word}", f"+stuck_bit={bit}",
                          f"+stuck_value={value}"]
        print(f"{CHECK}: the fault-free run has {instance} word {word} bit {bit} stuck at {value}")
    good_binary = build("good", args.netlist, macros, bool(args.good_fault), args.work, args.timeout)
    good = simulate(good_binary, "good", good_plusargs, args.work, args.timeout)
    problems = good_problems(good, args.min_cycles, args.max_cycles)
    if problems:
        fail(f"fault-free run on {instances} SRAMs: {'; '.join(problems)}")
    print(f"{CHECK}: fault-free run on {instances} SRAMs: bist_done after {good['cycles']} cycles, "
          f"bist_fail low throughout, STATUS {good['status']}, bist_done low after bist_en fell")

    # one run a stuck bit, each read by the fault-free run's check as well
    missed = []
    if faults:
        stuck_binary = build("stuck", args.netlist, macros, True, args.work, args.timeout)
    for instance, word, bit, value in faults:
        name = "stuck_" + re.sub(r"\W+", "_", instance).strip("_")
        plusargs = [timeout_plusarg, f"+stuck_macro={instance}", f"+stuck_word={word}", f"+stuck_bit={bit}",
                    f"+stuck_value={value}"]
        result = simulate(stuck_binary, name, plusargs, args.work, args.timeout)
        problems = fault_problems(result)
        verdict = good_problems(result, args.min_cycles, args.max_cycles)
        if not any("bist_fail" in problem for problem in verdict):
            problems.append("the fault-free run's check does not see bist_fail")
        if problems:
            print(f"{CHECK}: {instance} word {word} bit {bit} stuck at {value}: {'; '.join(problems)}")
            missed.append(instance)
            continue
        print(f"{CHECK}: {instance} word {word} bit {bit} stuck at {value}: bist_fail high from cycle "
              f"{result['first_fail']}, bist_done after {result['cycles']} cycles, STATUS {result['status']}; "
              f"fault-free check reads FAIL ({verdict[0]})")

    if missed:
        fail(f"{len(missed)} of {len(faults)} stuck-bit runs did not end with bist_fail high ({', '.join(missed)})")
    print(f"PASS {CHECK}: {os.path.basename(args.netlist)}, {instances} SRAMs pass March C- in {good['cycles']} "
          f"cycles, and {len(faults)} of {len(faults)} stuck-bit runs raise bist_fail")


if __name__ == "__main__":
    main()
