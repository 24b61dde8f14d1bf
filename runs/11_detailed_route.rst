First detailed routing
======================

Run 10's E1 database (ed13d33, global route with no overflow, setup -0.199 ns and hold +0.036 ns
after repair on the routes) went on to detailed routing at 949d485 with eight threads, with the
fill cells placed first. Pin access took 5 minutes and the first pass 33 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 98692.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing        0      0  16326      0    381      0    665      0    321      0    236
   Recheck            160      0   7425      0   4136      0    787      0    802      0      1
   Short                0    150  49795    262  12152     64   2786     57    978    452    531

Two thirds of the violations are on Metal2, which global routing had filled to 51% with no layer
derated (Metal3 37%, Metal4 28%, Metal5 5%). The second pass left 68,599 and the third 64,676.

=========  ===========  ===========
Pass       Violations   Time (min)
=========  ===========  ===========
First      98,692       33
Second     68,599       31
Third      64,676       about 30
=========  ===========  ===========

At that rate the router would need many more passes than this session had left, so no routed
database, GDS or full sign-off run came out of this pass.

Global-route derating
---------------------

Short routing probes (five passes, no pin access) on the same repaired database tried derated
layers, which move demand off Metal2 before detailed routing:

=================================================  ==========  ===================
Adjustment (Metal2, Metal3, Metal4, Metal5, TM1)   Overflow    Metal2 use
=================================================  ==========  ===================
None (run 10)                                      1           (full stage 264,028)
0.3, 0.15, 0, 0, 0                                 1           201,591 of 344,523
0.5, 0.3, 0.1, 0.1, 0                              56          160,260 of 247,116
0.65, 0.5, 0.15, 0.15, 0.15                        5,164       120,042 of 171,520
=================================================  ==========  ===================

The full routing stage with Metal2 derated by 0.5 and Metal3 by 0.3 (59aef01) still had overflow
after 30 extra passes and was stopped. 193d17a takes the 0.3 and 0.15 derating into the routing
stage instead. Its full routing stage (E3, from run 10's repaired database) left no overflow after six
extra passes, with Metal2 at 203,579 against 264,028:

.. code-block:: text

   Metal2          344523        203579           59.09%             0 /  0 /  0
   Metal3          707144        298107           42.16%             0 /  0 /  0
   sift_fe: global route repaired func mode: setup WNS -0.132 ns, TNS -0.13 ns at slow, hold WNS -0.161 ns at fast

Hold on the routes ends at -0.161 ns after repair there, against +0.036 ns without derating, which
the routed ECO has to take. The stages before global route were taken from run 10's build, since
the derating changes nothing before global route.

E3's first detailed pass took 23 minutes and left 68,633 violations, against 98,692 in 33 minutes
without derating. Metal2 shorts fell from 49,795 to 24,967:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 68633.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing        0      0  10914      0    243      0    795      0    814      0    244
   Recheck            165      0   6399      0   4019      0   1165      0   1710      0      1
   Short                0    154  24967    121   7729     21   3840     98   2811    815   1134

Its second pass left 38,904 violations in 14 minutes, against 68,599 without derating. The session
ended during E3's third pass, so neither database was routed clean.

==========  =========================  =========================
Pass        No layer derated (E1)      Metal2 0.3, Metal3 0.15 (E3)
==========  =========================  =========================
First       98,692 (33 min)            68,633 (23 min)
Second      68,599 (31 min)            38,904 (14 min)
Third       64,676                     (not finished)
==========  =========================  =========================
