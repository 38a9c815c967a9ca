"""Modes of a sign-off configuration and the constraint files that the sign-off command reads for each."""

import sys
import tomllib


def tcl_word(text):
    text = str(text)
    if text and all(char not in text for char in ' \t\n{}[]$"\\;'):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise SystemExit(f"signoff_modes: no Tcl word for {text!r}")
    return "{" + text + "}"


def main(argv):
    files_only = "--files" in argv
    words = [word for word in argv[1:] if word != "--files"]
    if not words:
        raise SystemExit("usage: signoff_modes.py [--files] CONFIG [MODE]")
    with open(words[0], "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    if not modes:
        raise SystemExit(f"signoff_modes: {words[0]} has no [[mode]]")
    for mode in modes:
        if "name" not in mode or not mode.get("sdc"):
            raise SystemExit(f"signoff_modes: a mode of {words[0]} has no name or no sdc list")

    if files_only:
        print(" ".join(dict.fromkeys(path for mode in modes for path in mode["sdc"])))
    elif len(words) == 1:
        print(" ".join(mode["name"] for mode in modes))
    else:
        found = [mode for mode in modes if mode["name"] == words[1]]
        if not found:
            raise SystemExit(f"signoff_modes: no mode {words[1]} in {words[0]}")
        mode = found[0]
        sdc = " ".join(tcl_word(path) for path in mode["sdc"])
        variables = " ".join(f"{tcl_word(name)} {tcl_word(value)}" for name, value in mode.get("vars", {}).items())
        print(f"sdc {{{sdc}}} vars {{{variables}}}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
