#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import liberty  # noqa: E402
import netlist  # noqa: E402
import scan_sim  # noqa: E402


class Fault:
    def __init__(self, name, chain, expected, passing):
        self.name = name
        self.chain = chain
        self.expected = expected
        self.passing = passing
        self.patches = []

    def connect(self, module, instance, pin, net):
        start, end = instance.spans[pin]
        self.patches.append((start, end, netlist.net_text(module, net)))


def pick(chains, index):
    chain = chains[index % len(chains)]
    if chain.error or chain.length() < 4:
        raise scan_sim.ScanError("chain %d cannot take a fault: %s" % (chain.index, chain.error or "too short"))
    for path in chain.flops:
        if len(path) != 1:
            raise scan_sim.ScanError("chain %d runs through a block; faults go into flat netlists" % chain.index)
    return chain, chain.length() // 2


# a link cut, a scan enable tied low and two neighbours swapped, each on a
# chain of its own while the other chains pass
def make_faults(design, top, chains, name, chain_list, logic):
    role = design.role
    faults = []

    chain, middle = pick(chains, 3)
    flop = chain.flops[middle][0]
    label = "FAIL scan %s-link: " % name
    fault = Fault("link", chain.index, [
        (label + "chain %d: %s traces back through %d flops and ends at %s/SI, which is tied to 1'b0"
         % (chain.index, chain.scan_out, chain.length() - middle, flop.name),),
        (label + "%d flops are on no chain (0 of them are not scan flops)" % middle,)],
        [other.index for other in chains if other.index != chain.index])
    fault.connect(top, flop, "SI", "1'b0")
    faults.append(fault)

    # With every cell simulated, the broken flop takes a known D, which can
    # match the pattern by chance, so only held cells pin the position.
    chain, middle = pick(chains, 5)
    flop = chain.flops[middle][0]
    label = "FAIL scan %s-enable: chain %d: " % (name, chain.index)
    exact = logic == "held"
    fault = Fault("enable", chain.index, [
        (label, "cycles mismatched, the first at cycle %d" % chain.length() if exact else "cycles mismatched"),
        (label, "held a wrong bit after the load, the first at position %s"
         % ("%d (%s)" % (middle, flop.name) if exact else ""))],
        [other.index for other in chains if other.index != chain.index])
    fault.connect(top, flop, "SE", "1'b0")
    faults.append(fault)

    chain, middle = pick(chains, 1)
    first, second, after = (chain.flops[middle + offset][0] for offset in range(3))
    fault = Fault("swap", chain.index, [
        ("FAIL scan %s-swap: chain %d differs from %s at position %d: the netlist has %s, the list %s"
         % (name, chain.index, chain_list, middle, second.name, first.name),)],
        [other.index for other in chains])
    fault.connect(top, second, "SI", first.pins["SI"])
    fault.connect(top, first, "SI", second.pins[role(second).output])
    fault.connect(top, after, "SI", first.pins[role(first).output])
    faults.append(fault)
    return faults


def write_fault(text, fault, path):
    pieces = []
    position = 0
    for start, end, replacement in sorted(fault.patches):
        pieces += [text[position:start], replacement]
        position = end
    pieces.append(text[position:])
    with open(path, "w") as stream:
        stream.write("".join(pieces))


def run(args, out, report):
    good = scan_sim.netlist_of(args.design, os.path.join(out, "good.v"), args.timeout)
    design = scan_sim.Design([good], args.liberty)
    if args.top not in design.modules:
        raise scan_sim.ScanError("%s does not define %s" % (good, args.top))
    top = design.modules[args.top]
    quiet = scan_sim.Report(args.name, quiet=True)
    chains = scan_sim.trace_chains(design, top, "scan_in", "scan_out", quiet)
    if quiet.failures:
        raise scan_sim.ScanError("the unbroken netlist %s has broken chains" % good)
    faults = make_faults(design, top, chains, args.name, args.chains, args.logic)

    runs = []
    for fault in faults:
        path = os.path.join(out, "%s.v" % fault.name)
        write_fault(design.texts[good], fault, path)
        log = os.path.join(out, "%s.log" % fault.name)
        command = [sys.executable, os.path.join(HERE, "scan_sim.py"), "--name", "%s-%s" % (args.name, fault.name),
                   "--design", path, "--top", args.top, "--chains", args.chains, "--out",
                   os.path.join(out, fault.name), "--logic", args.logic, "--timeout", str(args.timeout),
                   "--liberty"] + args.liberty
        stream = open(log, "w")
        runs.append((fault, log, stream, subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT)))

    rejected = 0
    for fault, log, stream, process in runs:
        try:
            status = process.wait(timeout=2 * args.timeout + 60)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = None
        stream.close()
        with open(log) as reader:
            lines = reader.read().splitlines()
        label = "scan %s-%s: " % (args.name, fault.name)
        matches = [[line for line in lines if all(part in line for part in parts)] for parts in fault.expected]
        found = [match[0] for match in matches if match]
        unexpected = [line for line in lines if line.startswith("FAIL") and line not in found]
        passing = [index for index in fault.passing
                   if any(line.startswith(label + "chain %d: PASS" % index) for line in lines)]
        if status is None:
            report.fail("%s: the check timed out (log %s)" % (fault.name, log))
        elif status == 0 or not lines or lines[-1] != label + "FAIL":
            report.fail("%s: the check did not fail (exit %s, log %s)" % (fault.name, status, log))
        elif len(found) != len(fault.expected):
            missing = fault.expected[[bool(match) for match in matches].index(False)]
            report.fail("%s: the check failed without the line '%s' (log %s)"
                        % (fault.name, " ... ".join(missing), log))
        elif unexpected:
            report.fail("%s: the check also failed on '%s' (log %s)" % (fault.name, unexpected[0], log))
        elif passing != fault.passing:
            report.fail("%s: chains %s did not pass (log %s)"
                        % (fault.name, sorted(set(fault.passing) - set(passing)), log))
        else:
            rejected += 1
            report.say("%s of chain %d rejected: %s" % (fault.name, fault.chain, " / ".join(found)))
    return rejected


def main():
    parser = argparse.ArgumentParser(description="the scan shift simulation on broken copies of a netlist")
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--logic", choices=("held", "full"), default="held")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    report = scan_sim.Report(args.name)
    started = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    rejected = 0
    try:
        rejected = run(args, out, report)
    except (scan_sim.ScanError, netlist.NetlistError, liberty.LibertyError) as error:
        report.fail(str(error))
    except Exception:
        report.fail("the script crashed:\n" + traceback.format_exc())
    report.say("%.1f s in all" % (time.time() - started))
    if report.failures:
        report.say("FAIL")
        return 1
    report.say("PASS, the check rejected all %d broken netlists" % rejected)
    return 0


if __name__ == "__main__":
    sys.exit(main())
