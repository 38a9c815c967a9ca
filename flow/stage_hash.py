"""Content stamp of a flow stage: the stage runs again only when its inputs' content changes.

stage_hash.py check STAMP OUTPUT.. -- INPUT..   exit 0 if STAMP matches and every OUTPUT exists
stage_hash.py write STAMP                        keep the stamp that the last check made

An input written FILE@SECTION counts only the lines of that section of a settings file and of its
section 'general'. A section starts at a comment line holding its name alone (# place).
"""

import hashlib
import os
import re
import sys

SECTIONS = {"general", "synthesis", "floorplan", "place", "cts", "grt", "route", "eco", "final", "views"}


def section_text(path, wanted):
    keep = []
    current = "general"
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"#\s*(\w+)\s*$", line)
            if match and match.group(1) in SECTIONS:
                current = match.group(1)
            if current in ("general", wanted):
                keep.append(line)
    return "".join(keep).encode()


def digest(inputs):
    total = hashlib.sha1()
    for item in inputs:
        path, _, section = item.partition("@")
        total.update(item.encode() + b"\0")
        if not os.path.exists(path):
            total.update(b"absent\0")
        elif section:
            total.update(hashlib.sha1(section_text(path, section)).digest())
        else:
            file_sum = hashlib.sha1()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    file_sum.update(block)
            total.update(file_sum.digest())
    return total.hexdigest()


def main(argv):
    command, stamp = argv[1], argv[2]
    if command == "write":
        os.replace(stamp + ".new", stamp)
        return 0
    words = argv[3:]
    split = words.index("--")
    outputs, inputs = words[:split], words[split + 1:]
    value = digest(inputs)
    old = open(stamp, encoding="utf-8").read().strip() if os.path.exists(stamp) else ""
    if old == value and all(os.path.exists(path) for path in outputs):
        return 0
    with open(stamp + ".new", "w", encoding="utf-8") as handle:
        handle.write(value + "\n")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
