#!/usr/bin/env python3
import re
import sys


def commands(text):
    joined = re.sub(r"\\\n", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line.startswith("set_max_delay") or line.startswith("set_false_path -hold"):
            yield " ".join(line.split())


def main():
    if len(sys.argv) != 2:
        print("EXCEPTIONS FAIL: usage: check_exceptions.py SDC")
        return 1
    try:
        with open(sys.argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        print(f"EXCEPTIONS FAIL: {error}")
        return 1
    # every bound and hold false path of the constraints names its endpoints. a flow step that replaces
    # those cells leaves the exception with only its start, so that it covers every path of a clock.
    found = list(commands(text))
    bare = [command for command in found if " -to " not in command]
    if not found:
        print(f"EXCEPTIONS FAIL: no crossing bound in {sys.argv[1]}")
        return 1
    # each reset port's bound ends on both flops of its synchronizer
    # write_sdc may repeat a cell under a numbered alias, so cells count by name without it
    def flops(command):
        names = re.findall(r"get_cells \{([^}]*)\}", command)
        return {re.sub(r"(?<=_)_\d+$", "", name) for name in names}

    short = [command for command in found if re.search(r"-from \[get_ports \{?\w+_rst_n", command)
             and command.startswith("set_max_delay") and len(flops(command)) < 2]
    for command in short[:5]:
        print(f"  reset bound on fewer than two flops: {command[:160]}")
    if short:
        print(f"EXCEPTIONS FAIL: {len(short)} reset bounds miss a synchronizer flop")
        return 1
    for command in bare[:5]:
        print(f"  without endpoints: {command[:160]}")
    if bare:
        print(f"EXCEPTIONS FAIL: {len(bare)} of {len(found)} bounds and hold false paths have no -to list")
        return 1
    print(f"EXCEPTIONS PASS: {len(found)} bounds and hold false paths keep their endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
