#!/usr/bin/env python3
# Stage input record

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: record_inputs.py KEY_FILE INPUT|NAME=VALUE ...")
    key_file = sys.argv[1]

    # Hash each input by name and content, settings by their text
    lines = []
    for item in sys.argv[2:]:
        if os.path.isfile(item):
            with open(item, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
            lines.append(f"{digest}  {os.path.relpath(item)}")
        elif "=" in item and not os.path.exists(item):
            lines.append(f"setting  {item}")
        else:
            sys.exit(f"record_inputs: {item} is missing")
    record = "\n".join(lines) + "\n"

    # Rewrite the record only when it changes, so that its time moves with content
    old = None
    if os.path.exists(key_file):
        with open(key_file) as handle:
            old = handle.read()
    if record != old:
        os.makedirs(os.path.dirname(os.path.abspath(key_file)), exist_ok=True)
        with open(key_file, "w") as handle:
            handle.write(record)
        print(f"inputs changed: {key_file}")


if __name__ == "__main__":
    main()
