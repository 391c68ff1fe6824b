#!/usr/bin/env python3
import re
import sys
from pathlib import Path

MODULES = ["sched", "sched_decode", "sched_channel", "sched_queue", "sched_picker"]
PREFIX = "eco_"
USAGE = "usage: rename_reference.py SOURCE_RTL_DIR OUT_DIR"

NAMES = "|".join(sorted(MODULES, key=len, reverse=True))
DECLARATION = re.compile(r"\b(?:module\s+|endmodule\s*:\s*)(" + NAMES + r")\b")
INSTANCE = re.compile(r"\b(" + NAMES + r")\s+(?=#\s*\(|[A-Za-z_]\w*\s*[(\[])")
BARE = re.compile(r"\b(" + NAMES + r")\b")
COMMENT_OR_STRING = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"', re.S)


def fail(message):
    print(f"rename_reference: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def code_only(text):
    # Comments and strings are blanked to the same length, so that offsets still match the text.
    return COMMENT_OR_STRING.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def rename(text, source):
    masked = code_only(text)
    places = {}
    for pattern, kind in ((DECLARATION, "declaration"), (INSTANCE, "instance")):
        for match in pattern.finditer(masked):
            places[match.start(1)] = (match.group(1), kind)

    declared = {name for name, kind in places.values() if kind == "declaration"}
    if source.stem not in declared:
        fail(f"{source} does not declare module {source.stem}")

    # A name left behind would bind the copy to the grade's module of that name.
    for match in BARE.finditer(masked):
        if match.start(1) not in places:
            line = masked.count("\n", 0, match.start(1)) + 1
            fail(f"{source}:{line}: {match.group(1)} is neither a declaration nor an instance")

    renamed = text
    for start in sorted(places, reverse=True):
        renamed = renamed[:start] + PREFIX + renamed[start:]
    instances = [name for name, kind in places.values() if kind == "instance"]
    return renamed, instances


def main(argv):
    if len(argv) != 3:
        print(USAGE, file=sys.stderr)
        return 2
    source_dir = Path(argv[1])
    out_dir = Path(argv[2])
    if not source_dir.is_dir():
        fail(f"no folder {source_dir}")

    # READ AND RENAME
    copies = {}
    instantiated = set()
    for module in MODULES:
        source = source_dir / f"{module}.sv"
        if not source.is_file():
            fail(f"missing {source}")
        text = source.read_text()
        renamed, instances = rename(text, source)
        if renamed == text:
            fail(f"no rename in {source}")
        copies[module] = renamed
        instantiated.update(instances)

    missing = [module for module in MODULES[1:] if module not in instantiated]
    if missing:
        fail(f"not instantiated in the renamed files: {', '.join(missing)}")

    # WRITE
    out_dir.mkdir(parents=True, exist_ok=True)
    for module, text in copies.items():
        (out_dir / f"{PREFIX}{module}.sv").write_text(text)
    print(f"rename_reference: {len(copies)} modules renamed with prefix {PREFIX} into {out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
