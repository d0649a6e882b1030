#!/usr/bin/env python3
"""Digests of release 1.0's synthesized and routed netlists and DEFs, header lines aside.

With --write the digests of the current build are written to the digest file;
without it they are compared with it, and any difference or missing file fails.
"""
import argparse
import hashlib
import sys
from pathlib import Path

FILES = [
    "flow/tile/results/asap7/rtr_tile/base/1_2_yosys.v",
    "flow/tile/results/asap7/rtr_tile/base/6_final.def",
    "flow/tile/results/asap7/rtr_tile/base/6_final.v",
    "flow/row/results/asap7/rtr_row/base/1_2_yosys.v",
    "flow/row/results/asap7/rtr_row/base/6_final.def",
    "flow/row/results/asap7/rtr_row/base/6_final.v",
]

# the tools' own stamp lines name their version and build, not the design
HEADER_PREFIXES = ("# generated-by:", "// generated-by:")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.decode("utf-8", "replace").startswith(HEADER_PREFIXES):
                sha.update(line)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the build folder")
    parser.add_argument("--digests", required=True, help="the committed digest file")
    parser.add_argument("--write", action="store_true", help="write the digests of this build")
    args = parser.parse_args()

    build = Path(args.build)
    missing = [name for name in FILES if not (build / name).is_file()]
    if missing:
        print(f"FAIL release 1.0 digests: missing {', '.join(missing)}")
        return 1
    current = {name: digest(build / name) for name in FILES}

    if args.write:
        lines = ["# release 1.0's netlists and DEFs, header lines aside; written by eco/release_digests.py --write"]
        lines += [f"{current[name]}  {name}" for name in FILES]
        Path(args.digests).write_text("\n".join(lines) + "\n")
        print(f"wrote {len(FILES)} digests to {args.digests}")
        return 0

    recorded = {}
    for line in Path(args.digests).read_text().splitlines():
        if line and not line.startswith("#"):
            value, name = line.split(maxsplit=1)
            recorded[name] = value
    differ = [name for name in FILES if recorded.get(name) != current[name]]
    for name in FILES:
        print(f"{'same' if name not in differ else 'DIFFERS'}  {name}")
    if differ or set(recorded) != set(FILES):
        print(f"FAIL release 1.0 digests: {len(differ)} of {len(FILES)} files differ from {args.digests}")
        return 1
    print(f"PASS release 1.0 digests: {len(FILES)} files equal release 1.0's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
