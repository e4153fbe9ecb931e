..  ------------------------------------------------------------------
..  design_review.rst  Faults found in the plan and their cover
..  ------------------------------------------------------------------

=======================
Vieste-VP design review
=======================

1 Result
========

The plan was reviewed before design work by reviewers who had no part in
it and worked concrete cases through it. A second review of the plan and
the requirements followed and gave four more cases. Every fault that held
is listed in the table below with its fix, or the reason for none, and
the bench run or flow run that covers it. Bench runs are named by their
``+test=`` plusarg.

======  ======================================================  ========  ======================================================  ==============================
Item    Failing case                                            Severity  Fix                                                     Covered by
======  ======================================================  ========  ======================================================  ==============================
R1      A repeat three cycles later searches the window before  High      S1 searches the window as it stands after this          bench ``distance``
        its predecessor is written and folds a history                    cycle's write and the four S4 addresses, and
        without it. The oldest group is overwritten while it              registers data. The reach is stated per distance
        is read                                                           and the overwritten group is not searched
R2      A request that arrives with a squash still matches      High      The registered squash hides killed entries from the     bench ``squash``
        killed wrong-path entries, and a killed instance in               S1 search in the cycle it acts, marks killed
        S4 is written to the window and answered confident                instances in S2 to S4 and blocks their window writes
                                                                          and bypasses
R3      The core reset stopped axi_clk, so the AXI4-Lite        High      The divider's gate is held open in core reset and the   bench ``resets``,
        domain could not be reset and its outputs stayed                  AXI4-Lite domain is reset with the core. Every clock    four-state simulation
        unknown                                                           gate is held open in reset
R4      Macro words stayed unknown after the sweep and reached  High      The sweep writes whole zero words into all 16 macros,   four-state simulation,
        the context and the confident output                              an unusable source gives 0 to the shift, and the        gate-level runs
                                                                          project writes its own macro models
R5      A request that lost its bank could not say so, and      Medium    The context has a read bit for each level. Training     bench ``banks``
        training re-allocated a good L2 entry                             leaves L2 alone when it was not read. L1 is read by
                                                                          training itself (C1)
R6      Training writes took most L2 banks at the full rate     Medium    Training writes L2 only when the entry changes. Lost    bench ``workload``,
                                                                          banks are counted                                       FIGURE lost_bank_share
R7      An unconfident wrong prediction inside a chain is       Medium    None in structure, because the window holds predicted   bench ``chain``
        written into the L1 history at training                           values and the squash is the core's repair. The
                                                                          limitation is stated in the interface document
R8      The S2 path and the loop were budgeted too tightly      Medium    Loop budget corrected, S2 named the tightest stage,     trial placement,
                                                                          the spare stage reserved for it                         runs record
R9      Placement density and the macro clusters' power         Medium    Density watched from the first placement, grid and      trial placement,
        density exceed the block average                                  bump pitch sized for the clusters, hold room at the     full pass IR drop
                                                                          macro inputs
C1      Four well-separated requests of one address all read    High      Training reads the current L1 set through the bank's    bench ``l1train``
        the same L1 history, and training from their contexts             read port, shifts the result in and writes it back,
        keeps only the last retired value                                 with forwarding. A request that loses the port is not
                                                                          confident
C2      A request whose predecessor was at distance 1 used the  High      A request with a predecessor at distance 0 or 1 is      bench ``distance``
        L1 history, and its own successor at distance 2 was               incomplete, and so is every successor whose history
        confident on a history that lacked a value                        derives from it
C3      Delayed training of one address put it in both ways of  Medium    The training way is chosen from the current tags of     bench ``l1train``
        a set                                                             both ways, pending writes included
C4      A core reset alone abandoned an accepted AXI4-Lite      Medium    The AXI4-Lite domain reset is exported as               bench ``resets``
        transfer while the master, on axi_rst_n alone, waited             axi_reset_out_n. The master must be reset by it
        for its response
======  ======================================================  ========  ======================================================  ==============================

2 Noted
=======

The squash tag comparison works modulo 256, so the core must keep the tags
of all instances in the predictor within a span of 128. This is stated as
an interface rule.

The fixes for C1 and C4 change the plan. Training now takes an L1 read
port in every cycle in which it is valid, so requests lose their L1 bank
more often at the full training rate. The workload run records the lost
share, 0.778 of the responses at 24 window entries, and a confident share
of 0.014. This is a weakness of the architecture at the full rate, not of
the bench. axi_reset_out_n adds one pin to the south edge.

A second workload, the bench run ``fetchgroup``, gives each cycle four
consecutive 4-byte instructions of one fetch group. It loses a bank on
0.846 of the responses and is confident on 0.002 of them (seed 1, 2,000
cycles). The L2 bank is ``l2_hash[1:0]``, and the address bits that
separate the instructions of a group (pc[3:2]) never reach it, because
``pc_fold`` folds pc[1:0] with pc[11:10] and the bits above. With equal
histories, which are mostly zero while requests lose banks, the four
requests of a group therefore meet in one L2 bank, and slots 1 to 3 lose
it 85 to 90% of the time against 28% for slot 0. This is a weakness of
the hash for grouped requests in release 1.1. Release 1.2 takes the bank
from ``l2_hash[3:2]`` instead, by an engineering change reviewed in
section 3.

The trial placements changed the plan's floorplan. The four bank clusters
in two rows left M6 as the only horizontal layer across a cluster, and
global routing overflowed (run r03). The macros now stand in one row
along the south edge, as the specification describes.

3 Review of the L2 bank change
==============================

Release 1.2 takes the L2 bank from ``l2_hash[3:2]`` and the index from
``{l2_hash[9:4], l2_hash[1:0]}`` (interface specification, section 4.4),
as an engineering change on the 1.1 layout that trades the loads of the
hash register bits. The change was reviewed like the plan, by a reviewer
who had no part in it and got the requirements, the specification and
the change. The faults it showed are listed in the table below as E1 to
E5. E6 and E7 were found later, on ECO databases, by the scan shift
check and by sign-off's routing check.

======  ======================================================  ========  ======================================================  ==============================
Item    Failing case                                            Severity  Fix                                                     Covered by
======  ======================================================  ========  ======================================================  ==============================
E1      The first patch changed only the RTL. The model kept    High      Model, bench and RTL change in one patch. Bench         every bench run on the
        the 1.1 selection, so every bench run failed, the                 helpers that build a history or address for a given     patched copy (``make
        first in ``banks`` at cycle 293 where slots 1 and 3               bank use bits [3:2]                                     eco-function``)
        (history 0) meet in bank 1 under 1.1 and not under
        the change
E2      Trading every load of the 24 register outputs also      High      Only functional loads move. Scan inputs and scan_out    scan shift simulation on the
        moves the scan inputs they drive: 533 of 6,403 scan               stay on their nets, and the T3 registers trade their    ECO database, chain lengths
        flops would fall into five closed loops and chains 2              data inputs instead                                     800 and 801
        and 3 would trade tails
E3      The goal of at least 0.014 confident grouped            Medium    None within an engineering change. The model reaches    bench ``fetchgroup``, the
        responses is not reached. About half the responses                0.0067 even with no L2 bank lost, so the goal stays     ECO sign-off goals
        still lose their L1 bank to training, and training's              open with the predicted 0.0015 (specification,
        L2 writes rise from 0.64 to 1.11 a cycle, since the               section 9.1)
        trained pair pc and pc+4 now meets two banks
E4      Trading the loads of the T3 registers would leave       Low       The T3 registers trade their data inputs, so each       sign-off equiv and rtl on the
        ``t3_bank[0]`` holding hash bit 0 where the patched               keeps the name of the bit it holds                      ECO database
        RTL's synthesis names it after bit 2
E5      The integration notes, this document and the README     Low       Updated with the release 1.2 figures                    the release run's bench
        still gave the 1.1 fetch-group figures                                                                                    figures
E6      Found on the first ECO database by the scan shift       High      A load that reaches only scan inputs through            scan shift simulation on the
        check, not by the review: hold buffers in front of                buffers stays, and a buffer that feeds scan inputs      ECO database
        scan inputs moved with the logic loads, so chains 2               and logic stays while its logic loads move
        and 3 forked and 1,601 flops left the chains
E7      Found on run r26's database by sign-off's routing       High      Before the route, each wide segment of a net with a     sign-off routing check on the
        check, not by the review: the router reads a routed               non-default rule gets a patch of its drawn size, and    ECO database (run r28)
        wire of a non-default rule at its layer's default                 a moved net closer than 0.072 um to a trunk wire's
        width, so net11553, routed again under eco_spacing,               drawn outline is routed again (runs/r28_release12.rst)
        came 0.024 um from the 0.12 um trunk wire on M4 (two
        markers), where the LEF asks 0.072 um, and the router
        reported none
======  ======================================================  ========  ======================================================  ==============================

Cases that showed no fault are these. Training computes the same bank
and index as the prediction from trnN_pc and the context history (pc
0x1238 with history 0x002 gives bank 3 and index 0x8E on both sides).
No entry survives from the old mapping, since the sweep clears every
address of the four banks after each core reset. The window, bypass and
squash paths carry no bank or index bits. The two-cycle loop keeps its
gates, with inputs traded. With equal histories an aligned group meets
banks 1, 0, 3 and 2 (pc 0x1230 to 0x123C), a group across a 16-byte
boundary meets four banks as well, and a group across a 4 KiB boundary
(0x1FF8 to 0x2004) meets banks 3, 2, 2 and 3, as section 4.4 of the
interface specification states.


4 Review of release 2.0
=======================

Release 2.0 gives training a ring of recently written L1 sets, takes the
L2 bank from the address, and skips an L2 write equal to its bank's last
write (specification, section 10). The change alters the architecture,
so it was reviewed like the plan, by a reviewer who had no part in it and
got the requirements, the specification, the interface and the
reference model. That review read the first form of the change, one ring
of 16 sets for all banks, and showed F1 to F8. F9 was found later by the
testbench's comparison with the model. The rings of three places a bank
that replaced the single ring were reviewed in turn, on the RTL as well,
and showed F10 to F13, all in the documents. A probe of that review
followed the interface on the RTL for eight runs of 200,000 cycles with
about 400 core resets and found held sets, T2 words, ring contents and
skipped entries as stated.

======  ======================================================  ========  ======================================================  ==============================
Item    Failing case                                            Severity  Fix                                                     Covered by
======  ======================================================  ========  ======================================================  ==============================
F1      The testbench still placed training on the L2 bank of   High      The bench follows bank use from the interface itself,   every bench run (l1_read and
        release 1.2, so ``banks`` failed at cycle 552, and no             held sets, last L2 writes, skips and slot-1 drops       l2_read of each response),
        run checked held sets, the ring or the skip against               included, and checks l1_read and l2_read of every       direct checks in ``l1train``,
        the interface. The fetch-group check took its                     response. Directed cases cover the ring, the skip and   ``banks``, ``chain`` and
        expected training reads from the model                            the group's L2 banks                                    ``fetchgroup``
F2      About 2,900 more registers in release 1.1's outline     High      Rings of three places a bank, loaded from a decoded     CI floorplan check (at most
        raise the starting utilization well above the 52% of              pointer and read once a bank in T2. The 52% of the      60% after placement), run
        the requirements. The trial synthesis of the single               requirements is not met: the outline is frozen for a    r29
        ring gave 68,883 cells against 49,148                             drop-in release, and 2.0 starts at 57.5% with 59,153
                                                                          cells at synthesis (run r29)
F3      A skipped slot 0 write leaves the bank free, so slot    Low       Intended: the younger write survives. Interface         bench ``banks`` (slot pairs)
        1 then writes an entry of the same bank where release             sections 6.2 and 9 state the outcome, and the
        1.2 dropped its write, contrary to "the skip changes              specification no longer says that no entry changes
        no entry"
F4      The order of two sets entering the single ring at one   Low       With a ring a bank, at most one set of a bank enters    bench ``l1train``
        edge was not defined, and two readings gave different             at an edge, and a set written by both slots enters
        bank losses                                                       once (interface, section 6.1)
F5      The ring's key was not defined: a set index alone       Low       A set is named by bank and index, and a ring holds      bench ``l1train`` (sets of
        would have matched another bank's set                             only its own bank's sets                                other banks never displace)
F6      The specification said "the last 16 sets", "two edges   Low       Reworded after the interface. Grouped requests meet     documents
        before the read" and "never meet on an L2 bank",                  four L2 banks when they are four consecutive 4-byte
        which the interface and a group with a taken branch               instructions
        contradict
F7      Rates in the specification mixed whole-run counts       Low       Each rate names its window. The rejected context        documents
        with the measured window, and the rejected context                update is judged on 2.0's own L2 hit share
        update was judged against release 1.2's base
F8      A ring of 12 sets gave 0.0154 in the committed model,   Low       Ring sizes recomputed in the committed model: two,      model-only bench
        not the 0.0121 written, so the choice of 16 had no                three, four and eight places a bank give 0.0124,
        support                                                           0.0150, 0.0154 and 0.0154. Three places were taken
F9      Found by the bench, not by the review: a training       High      The ring select of each slot is masked with its         bench ``workload`` and every
        slot that was idle or refused in T2 kept stale ring               update (t2_active for slot 0, the update of slot 1)      run with two training slots
        select bits, which were ORed into the other slot's
        ring words, so way 1 of bank 1 set 0x37 took another
        set's word at cycle 382 of the workload run
F10     Slot 1 on another set of slot 0's bank, with slot 0's   Low       Interface sections 4.5 and 6.1 say that such a slot 1   bench ``l1train`` and every
        set held, would read the bank by "an update whose set             reads nothing                                           run (the bench's follower)
        is not held reads it", while the model, RTL and bench
        read nothing (9,171 times in a 200,000-cycle probe
        run)
F11     "The last three sets written" is wrong when one set     Low       The specification speaks of the sets of the last three  documents
        is written again: A, then B three times, leaves B                 writes, and says that a set written again moves
        alone in the ring
F12     The loop budget named 16 ring places and 7-bit          Low       12 places with 7-bit compares, and 9-bit compares       documents
        compares only                                                     against the pending and T2 sets, all from registers
F13     The outline of release 1.1 was sized for 52%, and no    High      Same fix as F2: run r29 places the three-place RTL at   CI floorplan check, run r29
        trial had placed the three-place RTL                              57.5% starting utilization and routes it
======  ======================================================  ========  ======================================================  ==============================

Cases that showed no fault in the first review are these. An L1 entry
changed between a prediction and its training is updated from the
current set, since the context is not used for L1. A squash between
prediction and training leaves training alone. The rings and the last
L2 writes hold only trained results and are emptied by every core
reset, before the sweep, and the AXI4-Lite reset leaves them alone. The
L2 bank from the address takes the hash off the arbitration, and the
two-cycle loop keeps its index path. Training and the sweep are the only
writers of both tables, so the rings and the last writes always equal
the macros.

5 Faults of release 2.0
=======================

Three faults of release 2.0 were found after its sign-off and are
repaired in release 2.1 (specification, section 11). Each is covered by
a bench check that fails on the RTL and model of release 2.0, or by a
project check that fails on release 2.0's SDC.

======  ======================================================  ========  ======================================================  ==============================
Item    Failing case                                            Severity  Fix                                                     Covered by
======  ======================================================  ========  ======================================================  ==============================
G1      A loop at distance 2 that lost one L2 bank, or started  High      A usable predecessor no longer needs to be complete,    bench ``chain``
        cold, was never confident again: the value of an                  and each instance carries a gap of 0 to 4 shifts
        incomplete predecessor was shifted in as 0 and its                until its history holds no missing value (interface,
        successor was incomplete, for as long as the address              section 4.6)
        recurred
G2      Two running addresses of one L1 set replaced each       Medium    A new entry starts at confidence 1 and ages the way     bench ``l1train``, and the
        other in way 0 while a way trained to confidence 3                it keeps by one step (interface, sections 4.3 and       bench's own copy of both
        by an address that stopped kept its place until a                 6.1)                                                    tables in every run
        core reset
G3      The SRAM setup and hold checks were timed at the        Medium    ``-cell_check`` derates of 1.10 on the three SRAM       ``make check-sdc-derate``
        views' 50 ps, because the SDC derated only the macro              cells in both modes, so both checks are 55 ps           (and ``check-sdc-derate-bad``
        cell delays, against the 55 ps of the loop budget                                                                         on the former lines)
======  ======================================================  ========  ======================================================  ==============================

6 Weakness of release 2.1
=========================

Release 2.1 meets its function but misses the grouped confident share
(specification, section 11.1). The cause found in the model is given
below with its fix in release 2.2 (specification, section 12). The bench
check named fails on the model of release 2.1.

======  ======================================================  ========  ======================================================  ==============================
Item    Failing case                                            Severity  Fix                                                     Covered by
======  ======================================================  ========  ======================================================  ==============================
H1      Instances of a loop that read one L2 entry before       Medium    Training keeps the two entries of each bank that it     bench ``banks`` (kept entries
        training wrote it carried the same l2_conf, and each              wrote last, and an increment of a kept entry with the   and stale increments), and the
        correct one wrote the same confidence, so a confidence            same tag and value counts from the kept confidence      bench's own copy of the L2
        rose one step in every two to five instances and the              (interface, section 6.2)                                table in every run
        grouped confident share stayed at 0.0079
======  ======================================================  ========  ======================================================  ==============================
