#!/usr/bin/env python3
# ============================================================================
# digest_compact.py : short form of a routing digest, for the runs record
# ============================================================================
"""Shorten a routing digest (scripts/route_digest.tcl, one line per net) to a
few dozen lines that can be committed: the number of net lines and a CRC-32
over all of them, the same for each of BUCKETS buckets of nets (a net's bucket
is the CRC-32 of its name modulo BUCKETS), and the digest's own cells, diodes
and totals lines unchanged. Two databases whose full digests are equal have
equal short forms; where the short forms differ, the differing buckets say
which share of the nets to look at in the full digests.

    digest_compact.py DIGEST [OUT]     write the short form (to stdout if no OUT)

A digest without its cells, diodes or totals line, or with a net line that
does not have the fields that route_digest.tcl writes (name, entries,
wire CRC and guide CRC, or name, "none" and guide CRC), is refused
(exit status 1), so that a cut-off digest never gives a short form.
"""
import sys
import zlib

BUCKETS = 32


def compact(path):
    nets = []
    tail = {}
    with open(path) as digest:
        for number, line in enumerate(digest, 1):
            line = line.rstrip("\n")
            fields = line.split(" ")
            if fields[0] in ("cells", "diodes", "totals"):
                if fields[0] in tail:
                    raise ValueError(f"{path}:{number}: second '{fields[0]}' line")
                tail[fields[0]] = line
            elif tail == {} and (len(fields) == 4 or (len(fields) == 3 and fields[1] == "none")):
                nets.append(line)
            else:
                raise ValueError(f"{path}:{number}: not a digest line: {line[:80]}")
    missing = [key for key in ("cells", "diodes", "totals") if key not in tail]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line (cut-off digest?)")
    buckets = [[] for _ in range(BUCKETS)]
    for line in nets:
        name = line.split(" ", 1)[0]
        buckets[zlib.crc32(name.encode()) % BUCKETS].append(line)
    out = [f"nets {len(nets)} {zlib.crc32(chr(10).join(nets).encode()):08x}"]
    for index, lines in enumerate(buckets):
        out.append(f"bucket {index:02d} {len(lines)} {zlib.crc32(chr(10).join(lines).encode()):08x}")
    out += [tail["cells"], tail["diodes"], tail["totals"]]
    return "\n".join(out) + "\n"


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__.strip().splitlines()[-5], file=sys.stderr)
        return 2
    try:
        text = compact(argv[1])
    except (OSError, ValueError) as error:
        print(f"digest_compact: FAIL, {error}", file=sys.stderr)
        return 1
    if len(argv) == 3:
        with open(argv[2], "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
