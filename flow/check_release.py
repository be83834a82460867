#!/usr/bin/env python3
"""Compares a build folder with a release table: views byte for byte, GDS and SPEF by their digests without dates."""

import hashlib
import os
import subprocess
import sys


def digest(kind, path):
    if kind == "gds":
        script = os.path.join(os.path.dirname(__file__), "gds_digest.py")
        output = subprocess.run([sys.executable, script, path], capture_output=True, text=True, check=True).stdout
        return output.split()[0]
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if kind == "spef" and line.startswith(b"*DATE"):
                continue
            hasher.update(line)
    return hasher.hexdigest()


def write(template, folder, header):
    """Prints a new table with the files and kinds of a template table, digested in folder."""
    print(header)
    print("# kind: sha256 of the file; gds: flow/gds_digest.py; spef: sha256 without the *DATE line")
    with open(template) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            kind, _, name = line.split()
            print(f"{kind:<6} {digest(kind, os.path.join(folder, name))}  {name}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--write":
        write(sys.argv[2], sys.argv[3], sys.argv[4])
        return
    table, folder = sys.argv[1], sys.argv[2]
    rows = []
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("sha256", "gds", "spef") or len(fields[1]) != 64:
                sys.exit(f"check_release FAILED: {table}:{number}: unparsed line")
            rows.append(fields)
    if not rows:
        sys.exit(f"check_release FAILED: {table} lists no file")

    failed = 0
    for kind, expected, name in rows:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            print(f"missing  {name}")
            failed += 1
            continue
        found = digest(kind, path)
        if found == expected:
            print(f"same     {kind:<6} {found[:16]}  {name}")
        else:
            print(f"differ   {kind:<6} {found[:16]} (table {expected[:16]})  {name}")
            failed += 1
    if failed:
        sys.exit(f"check_release FAILED: {failed} of {len(rows)} files differ from {table}")
    print(f"check_release PASSED: {folder} equals {table}, {len(rows)} files")


if __name__ == "__main__":
    main()
