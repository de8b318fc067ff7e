S1: first synthesis and the search range
========================================

The whole RTL was synthesized on the generated cell list at the slow corner
with clock gating inferred and every register kept (``make synth
SEARCH_X=N``). The RTL was that of commit 9dcd8c1 for SEARCH_X 3; the runs at
4 and 6 used the same RTL a few minutes earlier, before edits that changed no
logic (unused package arguments).

.. list-table::
   :header-rows: 1

   * - SEARCH_X
     - Cells
     - Logic cells
     - Registers
     - Standard-cell area (um2)
   * - 3
     - 41,744
     - 40,301
     - 5,435
     - 627,361
   * - 4
     - 49,614
     - 47,890
     - 6,086
     - 730,459
   * - 6
     - 66,188
     - 64,154
     - 7,550
     - 946,313

Logic cells leave out buffers and ties. The lanes and the minimum tree are
the bulk of the logic (about 23,000 cells at 3 and 29,000 at 4, from trial
synthesis of the two units alone), so every step of the search range adds
about 8,000 cells. The planned block was 31,000 cells and 0.55 mm2; even the
smallest legal range is 35% over that count, well inside the locked ceiling of
62,000.

We set SEARCH_X to 3, the setting nearest 31,000, as the requirements allow
ranges from 3 to 6. The expected test outputs were regenerated at 3 and the
bench passes there (commit 8d0f1ed). At 3, the objects in the test scenes that
move by four columns lie outside the search range, so more of their pixels go
to the retry and the vote.

With the synthesis tool's own layout estimate the clock was met with a few
picoseconds to spare at 3 (the latest path runs from the lane bank select
into the minimum tree). The count at the later commit 8d0f1ed is 41,843 cells
(627,467 um2), which the floorplan used.

Not done: a trial of the tree reading each bank in two halves, which would
save about 4,000 cells without changing the schedule's bounds.
