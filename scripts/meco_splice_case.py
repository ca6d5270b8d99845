"""A copy of the patch stage's cut-back with the statements of a written case
taken out, for the splice's refusal."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pruned", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    pruned = json.load(open(arguments.pruned))
    for line in open(arguments.case):
        if not line.strip() or line.startswith("#"):
            continue
        net, statement = line.rstrip("\n").split("\t")
        tokens = statement.split()
        if tokens not in pruned.get(net, []):
            print("meco_splice_case: %s has no statement %s" % (net, statement))
            return 1
        pruned[net].remove(tokens)
    json.dump(pruned, open(arguments.out, "w"), indent=0)
    return 0


if __name__ == "__main__":
    sys.exit(main())
