Late port leaves moved one stage up the clock tree (run 36, probe)
=================================================================

Run 35's ECO found 51 of clk's 301 port registers outside the port-clock window of 0.45 ns on its
finishing-stage extraction, at up to +0.507 ns from the mean at slow, where sign-off allows
0.5 ns. The capture round's swap step found a partner for one of them only. They are the pixel
input's beat registers in the north-west corner, and every plain leaf within the 150 um reach was
as late as they were. The clock path to ``u_frontend.u_pixel_in.beat_data_1[13]`` on the
finishing-stage extraction at slow shows where the time goes:

.. code-block:: text

   clkbuf_7_84_0_clk_regs/X      2    0.268 pF   0.220   0.213   13.471
   wire31502/X (sg13g2_buf_16)   3    0.189 pF   0.095   0.212   13.758
   clkleaf_pull_36731874/X       4    0.056 pF   0.066   0.176   13.992
   clkbuf_leaf_270_clk_regs/X    8    0.044 pF   0.054   0.129   14.125
   beat_data_1[13]/CLK                                  0.002   14.127

Below the level-7 buffer the leaves hang from a repair buffer on the long wire (``wire31502``)
and from a buffer that the tree stage adds to pull a leaf group to its registers, about 0.2 ns
each.

50463fe added a step to the ECO's first round: a late port register with no partner has its leaf
buffer take its input from one stage higher, past a plain buffer, while that net stays within the
fanout limit of 8, and a buffer left with no load is removed. Run 36 is a clone of 50463fe with
run 35's build folder up to the finishing stage copied in, run from the ECO
(``make -o build/back/10_finish.odb signoff``) on five cores beside run 35's ECO.

.. code-block:: text

   clk: 8 leaf nets with late port registers; 8 moved one stage up, 2 buffers removed
   estimated after the swaps,          clk port registers at slow: -0.226 to +0.507 ns
   estimated after the leaves moved up, clk port registers at slow: -0.224 to +0.428 ns
   next extraction (11_capture):        clk port registers at slow: -0.225 to +0.801 ns
                                                               fast: -0.107 to +0.460 ns

The estimate was wrong by 0.37 ns. The worst arrival at slow on the next extraction, for each
leaf net that held a port register over +0.40 ns (a script that read ``11_capture.odb`` with its
extraction, not committed):

.. code-block:: text

   leaf net                     moved          slow     fast
   clknet_leaf_275_clk_regs     no            +0.801   +0.460   behind wire31501
   clknet_leaf_276_clk_regs     no            +0.794   +0.457   behind wire31501
   clknet_leaf_272_clk_regs     past wire31501 +0.621  +0.380
   clknet_leaf_274_clk_regs     past wire31501 +0.618  +0.379
   clknet_leaf_271_clk_regs     past wire31501 +0.616  +0.378
   clknet_leaf_262_clk_regs     no            +0.432   +0.201
   clknet_leaf_267_clk_regs     past a pull    +0.408  +0.182
   net31492_pulled_031869       no            +0.403   +0.155

The three leaves moved past the repair buffer ``wire31501`` onto ``clknet_7_85_0_clk_regs``, whose
load count went from 2 to 5, came out later than before, and the two leaves left behind
``wire31501`` later still. The five leaves moved past the tree stage's pull buffers
(``clknet_leaf_266`` to ``270``) came out at +0.408 ns or earlier. The round times changed nets
on the placement estimate, which does not see what the longer net does at the repair buffer. The
run was stopped in its shift round, and 6e6e39e reverts the step. Run 36 has no sign-off run.

What it shows, and what it does not:

* Moving leaves onto a net that a repair buffer serves makes the other leaves of that buffer
  later. A step of this kind must leave repair buffers alone, or be judged on an extraction, not
  on the round's estimate.
* Moving a leaf past a pull buffer helped on the extraction (five leaves from about +0.50 ns to
  +0.41 ns or earlier), but it was not tried apart from the other moves, and the leaves behind
  ``wire31501`` would stay at about +0.50 ns without a move of their own.
* The lateness of the north-west corner comes from the tree stage (the long branch below
  ``clkbuf_7_84_0`` and ``clkbuf_7_85_0``), so a fix at the tree stage was not tried either.
