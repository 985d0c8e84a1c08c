041 Release 1.4: A1 and B1 signed off on the spares, A0 and B0 run again
========================================================================

Two runs make up this record.

- A0 and B0: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
  commit 4225c0d, with ``build`` linked to an empty folder. Later commits
  change only the saturation interrupt's scripts, the documents and the
  picture, none of which A0 or B0 read.
- A1 and B1: the stages of ``make signoff-sat`` in the development build of
  runs record 040 (commit @@COMMIT@@), one at a time, and both whole sign-off
  runs side by side. A run of ``make signoff-sat`` from a clean checkout did
  not fit this session beside the one of A0 and B0, and was not made.

@@BODY@@
