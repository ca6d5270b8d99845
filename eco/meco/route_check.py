"""The router's violations on the branches of the patch.

A branch meets its own net where it leaves it, and the router, which sees
that net as held wiring of another name, reports a short or a spacing there:
those are one net in the result. Every other violation of a branch or a new
net fails. Violations among held wires alone are the scratch design's cut
edges and are only counted."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    text = open(arguments.report).read()
    blocks = re.findall(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = (.*)\n", text)
    if text.count("violation type:") != len(blocks):
        print("route_check: %s: unparsed violation" % arguments.report)
        return 1
    same_net = held = 0
    failures = []
    for kind, sources, box in blocks:
        names = [source.split(":", 1)[1].replace("\\", "") for source in sources.split()
                 if source.startswith("net:")]
        branches = [name for name in names if name.startswith("meco_")]
        if not branches:
            held += 1
            continue
        others = [name for name in names if not name.startswith("meco_")]
        objects = [source for source in sources.split() if not source.startswith("net:")]
        own = [re.sub(r"^meco_branch_\d+__", "", name) for name in branches]
        if len(names) == 2 and len(others) == 1 and not objects and others[0] in own:
            same_net += 1
            continue
        failures.append("%s: %s at %s" % (kind, sources, box))
    for failure in failures:
        print("route_check: " + failure)
    print("route_check: %d violations of branches against their own nets, %d among held wires, %d others"
          % (same_net, held, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
