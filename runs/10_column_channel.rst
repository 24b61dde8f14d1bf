Column channel and BIST broadcast
=================================

Run 09 left floorplan A with 17 overflow, but its global routes sent nets between channel rows up to
2 mm round the macros. Two changes were tried against that, each from the synthesized netlist
through repair and a five-pass routing probe, then the full routing stage.

Changes
-------

E0 keeps the frozen RTL and takes the pair channels to 175 um and the column channel to 100 um. The
logic strip gives up 40 um (411.36 to 371.52 um), and the north strip shrinks to 19 um. E1 adds the
RTL change of ed13d33 (design review D5): the BIST engine sends a 2-bit kind and a 6-bit index in
place of each 64-bit word, and each wrapper expands them, so 16 broadcast nets reach the fourteen
wrappers instead of 128.

Results
-------

=============================================  ===========  ===========  ===========
Figure                                         A (run 09)   E0           E1
=============================================  ===========  ===========  ===========
Cells without buffers and ties (synthesized)   62,729       62,729       67,221
Placement, func WNS, ideal clocks (ns)         -1.000       -0.099       -0.713
Macro clock lead, least, slow / fast (ns)      1.904/0.815  1.955/0.840  1.945/0.840
Repair, func setup WNS at slow (ns)            +0.052       +0.124       +0.058
Overflow after 5 passes, no pin access         6,384        397          1
Full routing stage                             17           not awaited  0
Total routing usage                            37.9%        (stopped)    24.4%
Setup WNS on the global routes (ns)            -7.421       (stopped)    -1.343
Setup WNS after repair on them (ns)            (stopped)    (stopped)    -0.199
Hold WNS after repair on them (ns)             (stopped)    (stopped)    +0.036
=============================================  ===========  ===========  ===========

E0's main passes still left overflow, and its extra passes were stopped at the 25th once E1 had
routed. E1 routed with no overflow after six extra passes, and its total usage fell to 24.4% from
A's 37.9%, because nets no longer detour:

.. code-block:: text

   Total          3410575        830353           24.35%             0 /  0 /  0
   sift_fe: global route overflow 0
   sift_fe: global route repaired func mode: setup WNS -0.199 ns, TNS -0.30 ns at slow, hold WNS 0.036 ns at fast

E1 was taken on to detailed routing.

Costs
-----

The expansion adds 4,492 cells (7%) and about 29,000 um2 to the synthesized netlist. The outline
was derived at RTL freeze, so the starting utilization rises from 52.95% to 54.15%
(``make utilization``), outside the 53 +/- 1% target. The outline was not derived again in this pass.

The BIST IR check on E1's repaired database gives 1.80% on VDD and 2.83% on VSS. The worst cells
sit at the east edge of the logic strip (x 366 to 370 um), where the rows' Metal1 rails end up to
40 um past the last TopMetal1 strap of a rail and are fed from one side only.

The picture ``10_place.png`` is the placement picture that ``make place`` writes
(build/flow/reports/place.png) for E1, scaled to 480 pixels wide with ImageMagick's ``convert``.
