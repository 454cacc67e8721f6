#!/usr/bin/env python3
# RTL files of one level

import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rtl_files.py RTL_DIR TOP")
    folder, top = sys.argv[1], sys.argv[2]
    modules = {name[:-3] for name in os.listdir(folder) if name.endswith(".sv")}
    if top not in modules:
        sys.exit(f"rtl_files: no {top}.sv in {folder}")

    # Follow every module name that a file mentions, comments left out
    found = set()
    waiting = [top]
    while waiting:
        module = waiting.pop()
        if module in found:
            continue
        found.add(module)
        with open(os.path.join(folder, module + ".sv")) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for word in set(re.findall(r"\b[A-Za-z_]\w*\b", text)):
            if word in modules and word not in found:
                waiting.append(word)
    print(" ".join(os.path.join(folder, module + ".sv") for module in sorted(found)))


if __name__ == "__main__":
    main()
