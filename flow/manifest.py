#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off folder.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--made", required=True, help="folder with a note for each file: run, commit and command")
    parser.add_argument("--header", required=True)
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--checksum", action="append", default=[], metavar="LABEL=FILE",
                        help="a file outside the folder whose SHA-256 the header gives")
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    # FILES
    rows = []
    for path in sorted(arguments.files):
        name = os.path.relpath(path, arguments.folder)
        note = os.path.join(arguments.made, name)
        if not os.path.exists(note):
            sys.exit(f"manifest: no record of the command that wrote {path}")
        with open(note) as file:
            run, commit, command = file.read().strip().split("\t", 2)
        rows.append((name, str(os.path.getsize(path)), sha256(path), run, commit, command))

    # A file left from an earlier set of names would travel unlisted.
    listed = {row[0] for row in rows} | {os.path.basename(arguments.output)}
    strays = sorted(set(os.listdir(arguments.folder)) - listed)
    if strays:
        sys.exit(f"manifest: {arguments.folder} also holds {', '.join(strays)}, which no rule writes; remove them")

    # TABLE
    titles = ("file", "bytes", "sha256", "run", "commit", "command")
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(titles) - 1)]
    with open(arguments.output, "w") as file:
        file.write(f"# {arguments.header}\n")
        for note in arguments.note:
            file.write(f"# {note}\n")
        for entry in arguments.checksum:
            label, _, path = entry.partition("=")
            if not label or not os.path.isfile(path):
                sys.exit(f"manifest: --checksum {entry} names no file")
            file.write(f"# {label}: {path}, sha256 {sha256(path)}\n")
        file.write("\n")
        for row in [titles] + rows:
            cells = [cell.rjust(width) if column == 1 else cell.ljust(width)
                     for column, (cell, width) in enumerate(zip(row, widths))]
            file.write("  ".join(cells + [row[-1]]) + "\n")


if __name__ == "__main__":
    main()
