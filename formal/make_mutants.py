import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# module, mutant name, and each exact text with its replacement; the chips register of the early-late loop
# loses its reset in the proof script instead, because the text has no single place for it
MUTANTS = [
    ("drx_phase_loop", "drx_phase_loop_mutant", [
        ("rotate_valid <= (barker_valid || winner_valid) && !restart;",
         "rotate_valid <= (barker_valid || winner_valid);"),
    ]),
    ("drx_rotator", "drx_rotator_mutant", [
        ("strobe_waiting <= strobe_due && correcting && !theta_start;",
         "strobe_waiting <= strobe_due && correcting;"),
    ]),
    ("drx_early_late", "drx_early_late_mutant", []),
    # the condition is inverted for best_lag alone, so its load moves out of the if under the inverted condition
    ("drx_combiner", "drx_combiner_mutant", [
        ("                best_lag[b] <= 4'd5;\n", ""),
        ("timer <= timer + 10'd1;",
         "timer <= timer + 10'd1;\n"
         "            for (int b = 0; b < 4; b++) if (timer != 10'(ALIGN_WAIT - 1)) best_lag[b] <= 4'd5;"),
    ]),
    # symbol_first is forced to 0 in the case's hold path, where the symbol step is not 1
    ("drx_barker_mf", "drx_barker_mf_mutant", [
        ("symbol_step <= symbol_step + 4'd1;",
         "symbol_step <= symbol_step + 4'd1;\n"
         "          if (symbol_step != 4'd1) symbol_first <= 1'b0;"),
    ]),
    # bit 0 of last_positive is inverted after its chip_valid mux, so it is written inverted and toggles while held
    ("drx_rotator", "drx_rotator_sign_mutant", [
        ("symbol_end <= cck_last_chip;",
         "symbol_end <= cck_last_chip;\n"
         "      last_positive[0] <= !last_positive[0];"),
        ("last_positive <= {barker_sum_i > 0, barker_sum_q > 0};",
         "last_positive <= {barker_sum_i > 0, !(barker_sum_q > 0)};"),
    ]),
]


def main(arguments):
    if len(arguments) != 1:
        print("make_mutants: FAIL: give the folder to write")
        return 1
    folder = Path(arguments[0])
    folder.mkdir(parents=True, exist_ok=True)
    for module, mutant, edits in MUTANTS:
        source = (ROOT / "rtl" / f"{module}.sv").read_text()
        header = f"module {module} ("
        if any(source.count(text) != 1 for text in [header, *(text for text, _ in edits)]):
            print(f"make_mutants: FAIL: {module} no longer holds the mutated text exactly once")
            return 1
        changed = source.replace(header, f"module {mutant} (")
        for text, replacement in edits:
            changed = changed.replace(text, replacement)
        (folder / f"{module}.sv").write_text(source)
        (folder / f"{mutant}.sv").write_text(changed)
    for module in ("drx_rx_control", "drx_barker_despreader", "drx_max_search", "drx_branch_reader"):
        (folder / f"{module}.sv").write_text((ROOT / "rtl" / f"{module}.sv").read_text())
    print(f"make_mutants: {len(MUTANTS)} mutants written to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
