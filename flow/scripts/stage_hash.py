#!/usr/bin/env python3
# =============================================================================
# stage_hash.py : content hash of a flow stage's inputs
# =============================================================================

import argparse
import hashlib
import re
import sys


def config_sections(path):
    """{title: text} of the ruled sections of a make settings file."""
    sections = {}
    title = ""
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        rule = re.match(r"#\s*-{20,}\s*$", lines[index])
        if rule and index + 2 < len(lines) and re.match(r"#\s*-{20,}\s*$", lines[index + 2]):
            title = lines[index + 1].lstrip("#").strip()
            index += 3
            continue
        # Comments and blank lines change no setting.
        if lines[index].strip() and not lines[index].lstrip().startswith("#"):
            sections[title] = sections.get(title, "") + lines[index] + "\n"
        index += 1
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--section", action="append", default=[])
    parser.add_argument("--previous", default="")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    digest = hashlib.sha256()
    digest.update(args.previous.encode())

    sections = config_sections(args.config)
    for title in args.section:
        if title not in sections:
            sys.exit(f"stage_hash.py: {args.config} has no section '{title}'")
        digest.update(title.encode())
        digest.update(sections[title].encode())

    for name in args.files:
        digest.update(name.encode())
        with open(name, "rb") as handle:
            digest.update(handle.read())

    print(digest.hexdigest()[:16])


if __name__ == "__main__":
    main()
