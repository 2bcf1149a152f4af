#!/usr/bin/env python3
"""Reads the stitch's chain file and writes the chain lengths and output parities for the shift testbench."""

import argparse
import pathlib
import sys

CHAINS = 8


def fail(message):
    print("scan_chains: FAIL %s" % message)
    sys.exit(1)


def read_chains(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    chains = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not (words[0].isdigit() and words[1].isdigit()) or words[3] not in ("0", "1"):
            fail("%s:%d: cannot parse '%s'" % (path, number, line))
        chain, position, parity = int(words[0]), int(words[1]), int(words[3])
        chains.setdefault(chain, {})
        if position in chains[chain]:
            fail("%s:%d: chain %d has position %d twice" % (path, number, chain, position))
        chains[chain][position] = (words[2], parity)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain file: chain position instance parity")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAINS)):
        fail("expected chains 0 to %d, found %s" % (CHAINS - 1, sorted(chains)))

    lengths = []
    parities = []
    for chain in range(CHAINS):
        positions = chains[chain]
        if sorted(positions) != list(range(len(positions))):
            fail("chain %d has gaps in its positions" % chain)
        lengths.append(len(positions))
        parities.append(positions[len(positions) - 1][1])
        print("chain %d: %5d flops, last %s, output parity %d"
              % (chain, lengths[-1], positions[len(positions) - 1][0], parities[-1]))

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("localparam int CHAIN_LENGTH [%d] = '{%s};\n"
                   "localparam bit CHAIN_PARITY [%d] = '{%s};\n"
                   % (CHAINS, ", ".join(map(str, lengths)), CHAINS, ", ".join(map(str, parities))))


if __name__ == "__main__":
    main()
