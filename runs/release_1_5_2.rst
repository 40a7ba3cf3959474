Release 1.5.2: three faults of release 1.5.1 mended and both levels respun, run F22
===================================================================================

Release 1.5.2 mends three faults of release 1.5.1 in the grade that this tree builds (``clk_core`` at
833 ps): the ``EGR_ABORT`` decision in the register block, the hold check of ``scan_en`` into the fabric
domain, and the shift mode hand-off views. Both levels are laid out again from ``rtl/``. The tile's RTL,
constraints and flow are release 1.5.1's, so its layout is run F18's (equal DEF, netlist and sign-off
figures). Run F22, ``make signoff NUM_THREADS=8`` on a clean clone of commit f716f6e with an empty build
folder, is the release run; its figures are in `Sign-off`_. Its views were collected and checked at
commit b28001c, whose changes after f716f6e are the hand-off flow's alone.

Runs
----

.. list-table:: Runs of release 1.5.2
   :header-rows: 1

   * - Run
     - Commit, change
     - Result
   * - F19
     - 0a92c36 (release 1.5.1), ``make signoff`` and ``make handoff handoff-check`` on a clean clone
     - layouts and sign-off figures equal to F18's, crosstalk bound again -10.51 ps on the same 25 ends;
       the database on which the views were traced
   * - F20
     - 5c73d65, the ``EGR_ABORT`` mend and the ``scan_en`` hold check
     - stopped at the top's global route: 3 gcell edges a track over at the mouth of the channel
       between tiles 7 and 6
   * - J1 to J7
     - trials on F20's top from its floorplan, each judged at global route
     - see `Global route of the respun top`_
   * - F21
     - acc7266, synthesis without hold exceptions
     - SIGNOFF PASS at both levels, every own check but the flat crosstalk bound at SS (-2.19 ps on one
       end); the sign-off command gave ``lock`` as not applicable in the clone's folder
   * - F22
     - f716f6e (F21's layout inputs, CI's rebuild of release 1.3's sources mended)
     - release run, in the project's usual work folder so that ``lock`` runs; DEFs equal to F21's. Its
       first intake check failed the top at FF, which led to commit b28001c (see `Hand-off views`_)

EGR_ABORT after a core reset that cuts a block
----------------------------------------------

**Case.** With ``BLOCK_LEN`` 3 the egress port alternates words without and with ``egr_last``. A core
reset in mid-stream left ``EGR_ABORT`` clear after every cut whose last word had no ``egr_last``, and set
it after most cuts whose last word ended a block.

**Cause.** ``abort_event = block_open && core_in_reset``, where ``block_open`` is loaded from the port's
``egr_valid`` and ``egr_last``, themselves flops. In the first ``clk_fab`` cycle in which the fabric sees
the core in reset, the egress reader's own reset has not yet acted, so one more word stands on the port,
and ``block_open`` still describes the word before it. The reader's other decisions (its request
synchronizers, the region return and the block-end event) and the register block's access answers use
no registered view of the port against a reset, and were left as they are.

**Fix** (commit c0320e4). ``abort_event = core_in_reset && (egress_word ? !egress_word_last :
block_open)``: the word on the port in that cycle decides when there is one.

**Test.** ``tests/unit/egress_abort_tb.sv``, run by ``make ci-unit``, writes one 1,024-sample frame in
blocks of 3 and cuts it 40 times in mid-stream at random ``clk_fab`` phases, then 8 times with
``EGR_PAUSE`` set, so that the ``block_open`` branch is exercised too. After each cut it compares
``EGR_ABORT`` with the last word that left the port and checks that the port stops within 4 ``clk_core``
and 4 ``clk_fab`` cycles. ``make ci-egress-abort-bad`` builds it on the old rule
(``tests/cases/egress_abort_late.patch``) and demands failure on ``EGR_ABORT`` alone.

.. list-table:: EGR_ABORT bench, default seed
   :header-rows: 1

   * - RTL
     - Streaming cuts, last word without / with ``egr_last``
     - Paused cuts
     - Result
   * - Old rule
     - 19 read clear, 21 read set: all 40 wrong
     - 8 right
     - 335 passed, 40 failed
   * - Mended
     - 19 set, 21 clear
     - 8 right
     - 375 passed, 0 failed

Seeds 1 to 8 with a random start state also pass on the mended RTL. The locked bench, coverage and
mutants pass on it at both levels (F22); the top's mutant survivors are release 1.5.1's two.

Hold of scan_en into the fabric domain
--------------------------------------

**Case.** ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]`` also matched
``scan_en``, an input whose delay is given on ``clk_core``, so its hold into every ``clk_fab`` flop and
clock gate was checked in no mode, in sign-off or in the delivered constraints.

**Fix** (commit 5c73d65). In both modes the crossings' hold false paths start at the registers of their
clock (``all_registers -clock clk_core -clock_pins``, which also returns the tiles' and SRAMs' clock
pins). On F18's routed top, 670 ``clk_fab`` SE pins gain a hold check, every one starting at
``scan_en``, and no other worst slack moves. The crossing bound check reads the new form, and a bad pair
whose false path from the registers is full must fail it.

**Synthesis.** Run F20 stopped at global route. The top's synthesis had mapped 5,273 cells against
4,685, with AO32 cells 717 against 355 and its own estimate's worst slack -69.1 ps against -33.9 ps,
although no logic had changed but the abort gate. Synthesizing with each form in turn showed the cause:
the constraints as before give 4,685 cells, and so does a copy without any hold false path, while any
hold false path written from the registers gives 5,273. Synthesis times setup alone, so it now reads the
constraints without their hold exceptions (commit acc7266). The tile's constraints hold none.

**Figures** (F22). The worst hold from ``scan_en`` into the fabric domain is at ``u_reg_block.address[10]``
SE: +35.8 ps at SS in sign-off's report, and +35.76 ps at SS and +23.57 ps at FF read with the delivered netlist,
SPEF and SDC of each corner, which agree with sign-off. No hold buffer was added for it.

Global route of the respun top
------------------------------

F20's top overflowed three gcell edges by a track each, all in the south strip's top rows at the mouth
of the channel between tiles 7 and 6 (tightest area (139.1, 12.5) to (141.4, 14.8) um at 116%), with free
tracks left on each. The rounds below ran from F20's floorplan and were judged at global route.

.. list-table:: Rounds on F20's top
   :header-rows: 1

   * - Round
     - Change
     - Global route
   * - J1
     - soft blockages over the lower channels' mouths (3 um beyond each tile, 4 um deep)
     - 10 edges over, the same area and the pin rows of tile 5
   * - J2
     - routability-driven global placement
     - the same placement, the same 3 edges
   * - J3
     - 5% held back on M4 and M5 in the mouths (region adjustment)
     - 26 edges over: the region adjustment cuts capacity further, it does not release the 10%
   * - J4
     - read mux of the bridge unspaced (a probe, not a fix)
     - 0 and 0
   * - J5
     - read mux nets under 10 um unspaced; a second whole route where the update left an edge over
     - 0 before the repairs, 1 after, 1 after the whole route
   * - J6
     - read mux spaced only after global route
     - 0 and 0, but the detailed router gave up the rule on 1,064 nets (53,682 um as taper, F18: 24
       nets, 143 um); stopped
   * - J7
     - synthesis without hold exceptions (commit acc7266)
     - 0 and 0, 4,685 cells; taken

J4 and J5 showed that the demand at the mouth is the read mux's long spaced nets, which leave repair
buffers in the channel and turn east along the strip to mux gates near the next channel. J7 showed that
the demand had grown with the netlist, so the cause was the synthesis, not the rule. F21 and F22
route with no overflow before and after the repairs, and the detailed router keeps the rule on every net
but 24 near pins (142.9 um of taper), as in F18.

Hand-off views
--------------

**Case.** The views read back (netlist, SS SPEF, written SDC) gave in shift mode at SS: top hold +52.1
against sign-off's +20.74 ps, tile setup +2646.2 against +2451.2 ps and hold +25.5 against +36.01 ps. No
view was read back at FF, and the intake check compared functional port figures only.

**Causes,** traced on F19's database:

1. OpenSTA passes no rising edge through a clock gate whose test enable is held at 1. In shift mode the
   constraints' session therefore found the mean clock arrival among the ungated registers alone and
   named another reference register than sign-off (tile ``u_link_out.credits[2]`` against
   ``u_local_store.word[410]``; top ``u_egress_packer.u_link_in.entry[85]`` in both modes, see 3). Every
   port budget of the shift SDC moved with it.
2. The read-back left every register behind a clock gate untimed in shift mode (6,092 tile endpoints
   unconstrained), so its worst setup was another path's.
3. At FF the delivered SDC kept the register chosen at SS, where sign-off chooses again at each
   corner (tile ``u_link_in.entry[200]``). F19: 0.6 ps of setup at the tile and 0.75 ps at the top; F22's
   first intake check: top setup +309.40 against +306.04 ps and hold +6.95 against +10.09 ps at FF.
4. The sign-off helper that the constraints source leaves the blocks (SRAMs and tiles) out of the mean
   clock arrival only when the session holds their layouts. The plain timer did not, so at the top the
   mean counted the SRAMs' and tiles' clock pins and named another register at every corner (F22 at SS:
   an SRAM's ``rclk`` for ``clk_fab`` where sign-off names ``u_ingress_writer.half_block_length[1]``),
   which left the top's functional figures at SS 1.6 ps apart.

**Fix** (commits 12996de, b28001c). The constraints' session resolves the port budgets before it applies
case analysis, so the shift SDC names sign-off's register. It runs once for each corner, in OpenROAD with
the cells' and blocks' LEFs loaded and on the sign-off run's extraction of that corner, and the delivered
constraints are ``firebrat_CORNER.sdc`` and ``firebrat_shift_CORNER.sdc`` for SS, TT and FF. Timing sessions of shift mode hold ``scan_en`` at
the registers' and tiles' pins instead of its port, so that the clock gates pass the clock. Each level's
hand-off folder gets ``_signoff.tsv``, the worst slacks of the sign-off run of that database (written only
if that run read the same DEF and constraints), and ``make handoff-check`` reads both modes' SDC with the
netlist and SPEF at SS and FF and fails on a difference over 2 ps. A broken copy whose shift budgets
count from another register fails it.

.. list-table:: Views read back against sign-off, F19 before and after commit 12996de (ps)
   :header-rows: 1

   * - Level, mode, corner
     - Setup, before / after / sign-off
     - Hold, before / after / sign-off
   * - tile shift SS
     - +2646.2 / +2451.19 / +2451.19
     - +25.5 / +36.01 / +36.01
   * - tile shift FF
     - not read / +2614.95 / +2614.34
     - not read / +7.73 / +7.73
   * - tile func FF
     - not read / +133.51 / +134.12
     - not read / +7.73 / +7.73
   * - top shift SS
     - +297.8 / +297.76 / +297.76
     - +52.1 / +20.74 / +20.74
   * - top shift FF
     - not read / +531.82 / +531.82
     - not read / +9.13 / +9.13
   * - top func SS
     - +24.2 / +24.19 / +22.56
     - +12.5 / +12.50 / +13.66
   * - top func FF
     - not read / +284.68 / +283.92
     - not read / +9.13 / +9.13

With commit b28001c, every worst setup and hold of both levels, in both modes at SS and FF, reads
exactly sign-off's figure in the intake check (F21 and F22; the largest difference is under 0.01 ps).

Sign-off
--------

Run F22 took 31 min 20 s with eight threads. The tile's layout and figures are F18's.

.. code-block:: text

   SIGNOFF PASS firebrat_tile_1g2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS firebrat_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   crosstalk: firebrat_tile alone: every bound at or above 0 ps
   crosstalk: FAIL firebrat flat at SS: setup slow bound -2.19 ps with 1 failing endpoints

.. list-table:: Sign-off and own checks, F18 and F22
   :header-rows: 1

   * - Figure
     - F18
     - F22
   * - Top setup at SS, func
     - +22.56 ps
     - +65.43 ps (``cfg_addr[4]`` into tile 3)
   * - Top hold at SS / FF
     - +13.66 / +9.13 ps
     - +18.24 / +10.09 ps
   * - Flat setup at SS, compute / fabric
     - +13.9 / +426.0 ps
     - +21.6 / +492.9 ps
   * - Flat hold at SS / FF
     - +20.7 / +7.7 ps
     - +32.3 / +7.7 ps
   * - Insertion delay, skew
     - 466.9 to 519.6 ps, 52.8 ps
     - 445.4 to 536.4 ps, 91.0 ps
   * - Crosstalk bound, flat setup at SS
     - -10.51 ps, 25 ends (scan enable of tile 1's clock gates)
     - -2.19 ps, 1 end (broadcast into tile 3)
   * - Top cells placed, cell area
     - 7,350, 1,182.5 um²
     - 7,419, 1,186.6 um²
   * - Power at SS, full / idle / partial
     - 55.109 mW, 12.4%, 44.8%
     - 55.239 mW, 12.5%, 44.97%
   * - Top IR at SS (estimate)
     - VDD 1.414%, VSS 1.219%
     - VDD 1.417%, VSS 1.225%
   * - SLVT share
     - 5.46%
     - 5.47%

**Crosstalk.** The one failing end is ``u_tile_3/u_config.access_addr[4]``, which is not among the 50
worst paths at nominal (the worst is +21.55 ps) and reads -2.19 ps with every data net's coupling counted
alike. Its path from ``u_cfg_bridge.cfg_addr[4]`` runs
through five BUFx2 repair buffers that the top's clock stage strung within 2 um at the mouth of the
channel between tiles 7 and 6 (94 ps together), two inverters 86 and 81 um apart along the strip, and
four hold buffers inside tile 3 (154 ps). No fix was tried: it needs a change of the top's repair, which
this release does not make. The 25 ends of F18 hold in F22, since the scan enable into tile 1 takes
another route.

Not run: TT power and IR in the full-load window on F22's layouts.
