=====================================
First synthesis and the reorder depth
=====================================

The first synthesis of ``agu_slice`` in the flow (``flow/run_agu_slice.sh
synth``, Yosys with slang, LVT, RVT and SLVT cells, ``-noabc``) ran on the RTL
of commit 8a6ab55 at ``REORDER_DEPTH`` 6::

  === agu_slice ===
    15115 1.47E+04 cells
  Chip area for module '\agu_slice': 14744.903120

The 15,115 cells hold the 12 macros (12,640 um2), so the standard cells take
about 2,100 um2. A mapped Yosys count of the same RTL at every depth gave
10,391 cells at depth 4, 10,919 at 5, 11,219 at 6 and 11,720 at 7. Every depth
is far below the planned 24,000 cells per slice, so the sizing rule takes
depth 7, the nearest. No logic was added to approach the planned size: the
planned figure over-estimated the slice, and the top is correspondingly
larger than its estimate (the beat buffer alone is about 14,500 cells).

The synthesis of the RTL after DR-13 (commit 7ce1b1c: 8-bit tags, eight
exponent entries, depth 7) gave 15,846 cells and 2,496 um2 of standard cells
with 4,475 flops. The slice outline was sized from it (``runs/slice-place.rst``).
