Lane first synthesis and the choice of TAPS
===========================================

Run: ORFS synthesis of ``mimo_lane`` (ASAP7, ``CORNER = WC``, LVT RVT SLVT, ``ADDER_MAP_FILE`` empty,
``SYNTH_ARGS = -noabc``, hierarchical), at commit 4baeccb for TAPS 8 and on a scratch copy of the same lane RTL
with ``TAPS = 6`` in the package. Timing is OpenSTA at SS with an ideal clock and no wires.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Area (um2)
     - Flops
     - SLVT share
     - Worst slack (ps)
   * - 8
     - 33,793
     - 4,014.2
     - 1,195
     - 38.6%
     - +65.6
   * - 6
     - 26,393
     - 3,103.5
     - 1,015
     - 36.3%
     - +59.9

The plan sized a lane at 24,000 cells. The count at TAPS 8 was 41% over it, and at TAPS 6 10% over, so TAPS
was set to 6 as the plan's sizing rule says. The lane MACs (three per path per cycle) and the tap store
(eight ``fakeregfile_32x46``) follow it, and the bank has 11 SRAMs. The filters were most of the lane
(13,692 and 13,045 cells at TAPS 8), mapped mostly to XNOR2, MAJ and NAND2 cells because the adders are left
to ABC's delay mapping.

What followed: the vectors were regenerated at TAPS 6 and the bench passed its ten runs against the model
unchanged. Later lane work (a carry-save product tree and a Booth-coded CMA product, commit
"Lane: carry-save product tree ...") brought the lane to 22,188 cells and 2,782 um2 at TAPS 6, with +222 ps
at synthesis, so the corrected planned size in the specification is now above the measured count.

The same synthesis of the spine at TAPS 8 gave about 61,000 cells, 48,000 of them in the update engine,
which computed all 64 tap updates of a visit in one cycle and missed 888.8 ps by 319 ps at RVT. The update
loop's two spare cycles were then spent on one tap updater that serves half B and then half A. The top then
synthesized to 40,656 cells.
