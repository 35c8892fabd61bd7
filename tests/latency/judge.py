# Latency monitor verdict
import argparse
import os
import sys


def read_log(path):
    bursts, errors, summary, bench = [], [], None, None
    for line in open(path).read().splitlines():
        if line.startswith("LATENCY burst "):
            fields = line.split()
            bursts.append(dict(zip(fields[1::2], fields[2::2])))
        elif line.startswith("LATENCY SUMMARY "):
            fields = line.split()
            summary = dict(zip(fields[2::2], fields[3::2]))
        elif line.startswith("LATENCY"):
            errors.append(line)
        elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            bench = line
    return bursts, errors, summary, bench


def read_meta(path):
    values = {}
    if os.path.exists(path):
        for line in open(path):
            key, equal, value = line.partition(" = ")
            if equal and value.strip().isdigit():
                values[key.strip()] = int(value)
    return values


def maximum(group, key):
    return max((burst[key] for burst in group), default=float("nan"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--lap-limit", type=int, required=True)
    parser.add_argument("--meta", default="")
    args = parser.parse_args()
    bursts, errors, summary, bench = read_log(args.log)
    for line in errors:
        print("  " + line)

    # check the testbench and the monitor itself
    problems = []
    if bench != "BENCH PASS":
        problems.append("the testbench did not pass (%s)" % (bench or "no verdict line"))
    if summary is None:
        problems.append("no monitor summary")
        summary = {}
    else:
        for key in ("words_mismatched", "unmatched", "stale", "not_combined", "unsolved", "combining",
                    "reads_missing"):
            if int(summary[key]) != 0:
                problems.append("%s %s" % (key, summary[key]))
        if int(summary["finished"]) != len(bursts) or int(summary["measured"]) != len(bursts) or not bursts:
            problems.append("%d burst lines against %s measured and %s finished" % (
                len(bursts), summary["measured"], summary["finished"]))
        print("  clk_core %s ns, %s words checked against the pins, %s decisions, %s records" % (
            summary["period_ns"], summary["words_compared"], summary["decisions"], summary["records"]))

    # sort the bursts
    for burst in bursts:
        burst["latency"] = float(burst["cycles"])
        for key in ("uncontended", "ahead", "groups", "combining", "ready", "start_wait", "samples", "oldest",
                    "erased", "overwritten"):
            burst[key] = int(burst[key])
        burst["lapped"] = burst["oldest"] > args.lap_limit or burst["erased"] > 0 or burst["overwritten"] > 0
    alone = [burst for burst in bursts if burst["uncontended"]]
    queued = [burst for burst in bursts if not burst["uncontended"]]
    slow = [burst for burst in alone if burst["latency"] > args.limit]
    lapped = [burst for burst in bursts if burst["lapped"]]

    # list the bursts with a finding
    findings = sorted(slow + [burst for burst in lapped if burst not in slow], key=lambda burst: int(burst["burst"]))
    if findings:
        print("  %5s %4s %4s %6s %11s %7s %7s %7s %7s %11s" % (
            "burst", "tag", "beam", "t", "uncontended", "cycles", "oldest", "samples", "erased", "overwritten"))
    for burst in findings[:20]:
        print("  %5s %4s %4s %6s %11s %7.1f %7d %7d %7d %11d" % (
            burst["burst"], burst["tag"], burst["beam"], burst["t"], "yes" if burst["uncontended"] else "no",
            burst["latency"], burst["oldest"], burst["samples"], burst["erased"], burst["overwritten"]))
    if len(findings) > 20:
        print("  and %d more bursts with a finding, listed in the log" % (len(findings) - 20))

    # judge the latency of uncontended bursts, and report the queued ones
    print("  uncontended: %d bursts, maximum %.1f cycles, %d over %g" % (
        len(alone), maximum(alone, "latency"), len(slow), args.limit))
    print("  queued: %d bursts, maximum %.1f cycles, %d over %g, reported and not bound" % (
        len(queued), maximum(queued, "latency"), sum(burst["latency"] > args.limit for burst in queued),
        args.limit))
    print("  queued behind records %d, behind another group %d, at llr_ready low %d" % (
        sum(burst["ahead"] > 0 for burst in queued),
        sum(burst["groups"] != 1 or burst["combining"] > 0 for burst in queued),
        sum(not burst["ready"] for burst in queued)))
    if not alone:
        problems.append("no uncontended burst, so the limit was not exercised")
    if slow:
        problems.append("%d of %d uncontended bursts over %g cycles" % (len(slow), len(alone), args.limit))
    late_starts = [burst for burst in alone if burst["start_wait"] != 0]
    if late_starts:
        problems.append("%d of %d uncontended records started after their first word" % (len(late_starts), len(alone)))

    # judge the snapshot reads of every burst
    for name, group in (("uncontended", alone), ("queued", queued)):
        print("  snapshot, %s: oldest sample %s sample times behind capture at its read, %d erased, "
              "%d read overwritten" % (name, maximum(group, "oldest"), sum(burst["erased"] for burst in group),
                                       sum(burst["overwritten"] for burst in group)))
    if lapped:
        problems.append("%d of %d bursts (%d queued) with samples erased, overwritten or over %d sample times old" % (
            len(lapped), len(bursts), sum(not burst["uncontended"] for burst in lapped), args.lap_limit))

    # judge losses where a case is given
    lost = int(summary.get("lost", 0)) + int(summary.get("dropped", 0))
    if args.meta:
        planned = read_meta(args.meta)
        delivered = planned.get("delivered_bursts")
        print("  losses: %d lost, %s missed, %d bursts combined, the case delivers %s" % (
            lost, summary.get("missed", "?"), len(bursts), delivered if delivered is not None else "?"))
        if delivered is None:
            problems.append("no delivered_bursts in %s" % args.meta)
        elif len(bursts) != delivered:
            problems.append("%d bursts combined, the case delivers %d" % (len(bursts), delivered))
        if lost:
            problems.append("%d lost or dropped" % lost)
    else:
        print("  losses: %d lost, %s missed, %d bursts combined, not judged" % (
            lost, summary.get("missed", "?"), len(bursts)))

    for problem in problems:
        print("  ERROR " + problem)
    print("RESULT %.1f %d %.1f %s %d" % (maximum(alone, "latency"), len(slow), maximum(queued, "latency"),
                                        maximum(bursts, "oldest"), len(problems)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
