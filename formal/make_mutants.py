import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# module, mutant name, exact text and its replacement; the chips register of the early-late loop loses
# its reset in the proof script instead, because the text has no single place for it
MUTANTS = [
    ("drx_phase_loop", "drx_phase_loop_mutant",
     "rotate_valid <= (barker_valid || winner_valid) && !restart;",
     "rotate_valid <= (barker_valid || winner_valid);"),
    ("drx_rotator", "drx_rotator_mutant",
     "strobe_waiting <= strobe_due && correcting && !theta_start;",
     "strobe_waiting <= strobe_due && correcting;"),
    ("drx_early_late", "drx_early_late_mutant", None, None),
]


def main(arguments):
    if len(arguments) != 1:
        print("make_mutants: FAIL: give the folder to write")
        return 1
    folder = Path(arguments[0])
    folder.mkdir(parents=True, exist_ok=True)
    for module, mutant, text, replacement in MUTANTS:
        source = (ROOT / "rtl" / f"{module}.sv").read_text()
        header = f"module {module} ("
        if source.count(header) != 1 or (text is not None and source.count(text) != 1):
            print(f"make_mutants: FAIL: {module} no longer holds the mutated text exactly once")
            return 1
        changed = source.replace(header, f"module {mutant} (")
        if text is not None:
            changed = changed.replace(text, replacement)
        (folder / f"{module}.sv").write_text(source)
        (folder / f"{mutant}.sv").write_text(changed)
    for module in ("drx_rx_control", "drx_barker_despreader", "drx_max_search", "drx_combiner", "drx_branch_reader"):
        (folder / f"{module}.sv").write_text((ROOT / "rtl" / f"{module}.sv").read_text())
    print(f"make_mutants: {len(MUTANTS)} mutants written to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
