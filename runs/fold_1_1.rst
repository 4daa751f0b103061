fold_1_1: release 1.1 folded into the sources
=============================================

Release 1.1 was made as a functional ECO on release 1.0's routed top, with
its RTL and bench changes kept as patches. For release 2.0, which lays out
both levels again, we applied both patches to ``rtl/`` and ``tb/`` and
removed the ECO stage, its configuration and its make and CI targets. The
model now writes the release 1.1 cases by default into ``tests/cases``.

Checks
------

* The bench files and cases in the repository equal the release 1.1 files
  that ``eco/eco1_source.sh`` of 0f295ca wrote (``signoff lock``: 31 files,
  none changed). The model writes all 12 top cases and 14 partition cases
  byte for byte (``tests/test_model.py``, which also checks that release
  1.0's cases differ only in ``top_config.hex`` and ``top_parity.hex``).
* The folded top was synthesized with ``make synth-top`` and compared with
  the patched top that release 1.1's ECO stage synthesized
  (``build/flow/jodhpur_src_eco1/synth.v`` of the release 1.1 build). Once
  the ``src`` attributes, which carry the source folder, are stripped with
  ``sed -E 's#"[^"]*rtl/#"rtl/#g'``, the two netlists are identical, line
  for line (0 lines of ``diff``). The same Yosys run on the same cells gives
  the same circuit, so no separate equivalence proof was run.
* ``signoff run signoff/jodhpur_src.toml --only
  lock,design,bench,coverage,mutants`` on the folded sources: lock, design,
  bench (17 of 17 runs, the unit bench of the configuration registers
  included), coverage (lines 100%, branches 99.3%) and mutants pass, with
  the survivors 23, 29 and 98 of release 1.1.

Not run on the folded sources: a layout. Release 1.1's layout stays the one
signed off at 0f295ca, and release 2.0 lays out both levels again.
