..  ------------------------------------------------------------------
..  interface.rst  Ports, registers and visible behaviour
..  ------------------------------------------------------------------

=================================
Vieste-VP interface and behaviour
=================================

1 Overview
==========

Vieste-VP predicts the 64-bit result of up to four instructions per cycle
and learns from up to two retired results per cycle. It never stalls its
neighbours. Every request gets a response exactly five cycles after it is
presented, and a response is marked confident only when both prediction
levels agree that the value is likely.

This document states what is seen at the ports and registers, cycle by
cycle, so that a testbench and a reference model can be built from it
alone. The structure behind it is described in the Vieste-VP
specification.

Time is counted in core_clk cycles. Cycle ``n`` is the period that begins
at rising edge ``n``. An input presented in cycle ``n`` is captured at
edge ``n+1``. Bit vectors are written MSB first, and "LSB first" in pin
order means that bit 0 is the westmost or first pin of its bus.

2 Ports
=======

2.1 Clock, reset and scan
-------------------------

The south edge carries the ports in the table below.

=================  =====  ====  ==================================================
Port               Dir    Bits  Function
=================  =====  ====  ==================================================
core_clk           in     1     Core clock, 800 MHz
core_rst_n         in     1     Core reset, active low, asynchronous at the pin
axi_rst_n          in     1     AXI4-Lite reset, active low, asynchronous at the pin
axi_phase          out    1     High in each core cycle that ends with an axi_clk edge
axi_reset_out_n    out    1     Reset of the AXI4-Lite domain, active low, on axi_clk
scan_en            in     1     Scan shift enable, 0 in functional operation
scan_in            in     8     Scan chain inputs
scan_out           out    8     Scan chain outputs
=================  =====  ====  ==================================================

2.2 Prediction and training ports
---------------------------------

The north edge carries the ports in the table below. Slot 0 is the oldest
in program order in every group.

======================  =====  ====  ==============================================
Port                    Dir    Bits  Function
======================  =====  ====  ==============================================
reqN_valid              in     1     Request in slot N (N = 0 to 3)
reqN_pc                 in     48    Instruction address
reqN_seq                in     8     Sequence tag of the instance
rspN_valid              out    1     Response in slot N
rspN_confident          out    1     The value may be used
rspN_value              out    64    Predicted value
rspN_context            out    52    State that training needs (section 5)
trnN_valid              in     1     Training update in slot N (N = 0 and 1)
trnN_pc                 in     48    Instruction address
trnN_result             in     64    Actual result
trnN_context            in     52    Context returned with the prediction
trnN_predicted          in     64    Value returned with the prediction
squash_valid            in     1     Squash
squash_seq              in     8     Oldest sequence tag that the squash kills
======================  =====  ====  ==============================================

2.3 AXI4-Lite port
------------------

The slave port follows AXI4-Lite with a 12-bit address and 32-bit data.
It is clocked by axi_clk, which is core_clk divided by two inside the
block. The master must sample and drive the port only at the core_clk
edges that end a cycle in which axi_phase is high. The protection inputs
(s_axi_awprot, s_axi_arprot) are ignored.

===============  =====  ====
Port             Dir    Bits
===============  =====  ====
s_axi_awvalid    in     1
s_axi_awready    out    1
s_axi_awaddr     in     12
s_axi_awprot     in     3
s_axi_wvalid     in     1
s_axi_wready     out    1
s_axi_wdata      in     32
s_axi_wstrb      in     4
s_axi_bvalid     out    1
s_axi_bready     in     1
s_axi_bresp      out    2
s_axi_arvalid    in     1
s_axi_arready    out    1
s_axi_araddr     in     12
s_axi_arprot     in     3
s_axi_rvalid     out    1
s_axi_rready     in     1
s_axi_rdata      out    32
s_axi_rresp      out    2
===============  =====  ====

3 Registers
===========

The registers are listed in the table below. Addresses are byte
addresses, and bits [1:0] of the address are ignored. Every access gets
the OKAY response. A read of an address that is not listed returns 0, and
a write to it, or to a read-only register, has no effect. Bits outside the
listed fields read 0, and writes to them have no effect. A write changes
a register only when s_axi_wstrb[0] is 1, because every writable field is
in byte 0.

=======  ===============  ====  ======  ==============================================
Offset   Name             Type  Reset   Fields
=======  ===============  ====  ======  ==============================================
0x000    CONTROL          RW    0x0     [0] enable. Responses are confident only while 1
0x004    THRESHOLD        RW    0x3     [2:0] threshold. Confident needs L2 confidence above it
0x008    STATUS           RO    \-      [0] sweep active, [12:8] WINDOW_ENTRIES
0x010    REQUESTS         RO    0x0     [31:0] valid requests answered
0x014    L1_HITS          RO    0x0     [31:0] responses whose L1 read hit
0x018    L2_HITS          RO    0x0     [31:0] responses whose L2 read hit
0x01C    CONFIDENT        RO    0x0     [31:0] confident responses
0x020    LOST_BANKS       RO    0x0     [31:0] responses that lost the L1 or the L2 bank
=======  ===============  ====  ======  ==============================================

CONTROL and THRESHOLD are reset by either reset. The counters are reset
only by the core reset. Each counter counts the responses registered at
one core_clk edge, up to four at a time, and wraps at 2^32. Responses
formed during the sweep count in REQUESTS only.

3.1 Transfers
-------------

The slave handles one write and one read at a time, and the two are
independent. All edges below are axi_clk edges.

- Write. At an edge where s_axi_bvalid is 0, the write is not yet being
  accepted, and both s_axi_awvalid and s_axi_wvalid are 1, the slave
  asserts s_axi_awready and s_axi_wready. At the next edge both
  handshakes complete together, the register is written, the ready
  outputs fall and s_axi_bvalid rises with bresp OKAY. s_axi_bvalid falls
  at the first edge with s_axi_bready high.
- Read. At an edge where s_axi_rvalid is 0, the read is not yet being
  accepted, and s_axi_arvalid is 1, the slave asserts s_axi_arready. At
  the next edge the handshake completes, s_axi_rdata is loaded from the
  register and s_axi_rvalid rises with rresp OKAY. s_axi_rvalid falls at
  the first edge with s_axi_rready high.

A master that drops a valid before its ready is seen breaks the protocol.
The slave then still completes the transfer with the address and data
present at the completing edge.

3.2 Timing of register values
-----------------------------

A write takes effect at the axi_clk edge where its handshake completes.
The confident decision of a response uses the CONTROL and THRESHOLD
values held during its S4 cycle, which is cycle ``n+4`` for a request
presented in cycle ``n``. A response whose S4 cycle begins at or after the
completing edge therefore sees the new value, and earlier ones the old.

A read returns the value that the register holds in the core cycle that
ends at the completing edge. For a counter this includes every response
registered at earlier edges and none registered at that edge.

4 Prediction
============

4.1 Timing
----------

A request presented in cycle ``n`` with reqN_valid high is answered in
cycle ``n+5`` on the same slot with rspN_valid high. Every accepted request
is answered. In cycles with no answer, rspN_valid is 0 and the other
response outputs hold 0. The response of a request is formed in its S4
cycle, ``n+4``.

The stages are named after the cycle in which a request is handled:
S0 is the cycle ``n`` in which it is presented, S1 is ``n+1`` and so on up
to S5, ``n+5``, in which the response is on the pins.

4.2 Value and history
---------------------

The predictor keeps, for every instruction address, a history of its last
four values folded to 42 bits. A history ``H`` has four fields, newest
first.

==========  ========  =========================================
Field       Bits      Content
==========  ========  =========================================
h0          H[41:26]  16 bits of the newest value
h1          H[25:14]  12 bits of the value before it
h2          H[13:7]   7 bits of the third value
h3          H[6:0]    7 bits of the oldest value
==========  ========  =========================================

Shifting a value ``v`` into a history ``H`` gives ``shift(H, v)``:

.. code-block:: text

   fold16(v)  = v[15:0] ^ v[31:16] ^ v[47:32] ^ v[63:48]
   h0'        = fold16(v)
   h1'        = H[37:26] ^ {8'b0, H[41:38]}
   h2'        = H[20:14] ^ {2'b0, H[25:21]}
   h3'        = H[13:7]
   shift(H,v) = {h0', h1', h2', h3'}

This is the Depth/Older/Last/Current scheme of the next-trace predictor
(Evaluating the Energy Efficiency of Trace Caches, section 4.2) with a
depth of three (Depth, Older, Last and Current of 3, 7, 12 and 16). The
newest value keeps the most bits, and each value is folded further as it
ages.

4.3 First-level table
---------------------

The first-level (L1) table holds 1,024 entries in four banks of two ways
and 128 sets. For an address ``pc``:

.. code-block:: text

   l1_bank(pc) = pc[1:0] ^ pc[3:2]
   l1_set(pc)  = pc[10:4]
   l1_tag(pc)  = pc[29:11] ^ {1'b0, pc[47:30]}

An entry is 64 bits: [63] valid, [62:44] tag, [43:42] confidence, [41:0]
history. A way hits when it is valid and its tag equals ``l1_tag(pc)``.
When both ways hit, way 0 is taken. The victim of a set is way 0 if it is
invalid, else way 1 if it is invalid, else the way with the lower
confidence, and way 0 when both confidences are equal.

The L1 confidence counts correct predictions and ages the entries that
are no longer trained. A hit sets it to ``min(c+1, 3)`` when the predicted
value equalled the result and to 0 otherwise. A new entry starts at 1,
and the way that a new entry does not replace loses one step
(``max(c-1, 0)``). An entry that is no longer trained therefore gives its
way to addresses that miss in its set. The confidence chooses the victim
and is reported in the context.

4.4 Second-level table
----------------------

The second-level (L2) table holds 1,024 entries in four banks of 256,
indexed by a hash of the address and a history. Each entry has a 64-bit
value and a 32-bit tag word: [31] valid, [30:28] confidence, [27:0] tag.

.. code-block:: text

   pc_fold(pc)  = pc[9:0] ^ pc[19:10] ^ pc[29:20] ^ pc[39:30] ^ {2'b0, pc[47:40]}
   h_fold(H)    = H[9:0] ^ H[19:10] ^ H[29:20] ^ H[39:30] ^ {8'b0, H[41:40]}
   l2_hash      = pc_fold(pc) ^ h_fold(H)                       (10 bits)
   l2_bank      = l1_bank(pc) = pc[1:0] ^ pc[3:2]
   l2_index     = l2_hash[9:2]
   l2_tag       = pc[27:0] ^ {pc[47:28], 8'b0} ^ H[41:14] ^ {H[13:0], 14'b0}

An L2 entry hits when it is valid and its tag equals ``l2_tag``.

The L2 bank is the L1 bank of the address and does not depend on the
history. For 4-byte instructions pc[1:0] is 0, so the four instructions
of a 16-byte fetch group, aligned or not, differ in pc[3:2] and fall in
four different L2 banks whatever their histories. Training computes the
bank and index with the same functions from trnN_pc and the context
history (section 6.2), so it finds the entry that the prediction read.

The bank and index have changed between releases, as listed in the table
below. The hash, the tag and every other function are the same in all of
them, and the sweep clears the whole table after reset.

=======  ===================  =============================
Release  l2_bank              l2_index
=======  ===================  =============================
1.1      l2_hash[1:0]         l2_hash[9:2]
1.2      l2_hash[3:2]         {l2_hash[9:4], l2_hash[1:0]}
2.0      pc[1:0] ^ pc[3:2]    l2_hash[9:2]
=======  ===================  =============================

4.5 Bank arbitration
--------------------

Each L1 bank has one read port and each L2 bank one port for a read or a
write. In every cycle each bank is given to at most one requester, in this
order:

- L1, in cycle ``n+1`` of the requests: training slot 0 in its T1 cycle,
  then training slot 1 (section 6), then request slots 0 to 3 in S1.
  Only a training update whose set is not held by the training unit
  reads the bank, and training slot 1 on another set of slot 0's bank
  reads nothing (section 6.1). Training slot 1 shares the read of
  training slot 0 when both address the same bank and the same set. No
  other requesters share a read.
- L2, in S3: training slot 0 in its T3 cycle, then training slot 1, then
  request slots 0 to 3. Only a training update that writes L2 takes part,
  and a skipped write (section 6.2) takes no bank.

Killed requests keep their place in the arbitration. Requests formed
during the sweep and dropped training updates take no bank. A request that
is refused a bank has lost that bank. Losing the L1 bank
leaves the L1 fields of the context at 0. Losing the L2 bank gives the
value 0 and leaves the L2 fields at 0. A request that loses either bank is
not confident.

4.6 Predecessors
----------------

Because a request must be answered before the older instances of the same
instruction retire, its history is built from the newest older instance
of the same address that is still in flight. Such an instance is its
predecessor, and its distance ``d`` is the number of cycles between their
presentations. In S1 the request searches these candidates:

=========  ==============================================  ======================
Distance   Candidates                                       Use
=========  ==============================================  ======================
0          older slots of the same cycle                    not in time
1          the requests one cycle older, in S2               not in time
2          the requests two cycles older, in S3              bypass from S4
3          the requests three cycles older, in S4            window, newest group
4 to R     the window groups written in earlier cycles      window entry
=========  ==============================================  ======================

``R = WINDOW_ENTRIES/4 + 2``, which is 8 for the default of 24 entries.
A candidate must be valid, have the same 48-bit address, not have been
formed during the sweep, and not be killed by a squash that has acted in
this or an earlier cycle (section 7). Of all candidates the youngest is
the predecessor: the smallest distance, and within one distance the
highest slot.

A history can hold a missing value, which is the 0 shifted in for a
predecessor that was not usable, or an unknown part of the history. Each
request carries a gap ``g`` from 0 to 4, the number of shifts of known
values that its history needs before it holds no missing value, since a
value leaves the history after four shifts. A request is complete exactly
when ``g`` is 0. It uses the history and gap below.

- No predecessor. The history is the L1 entry's history when the L1 read
  hit, and 0 when it missed. ``g`` is 0. When the L1 bank was lost the
  history is 0 and ``g`` is 4.
- Predecessor at distance 0 or 1. The history is taken as with no
  predecessor, and ``g`` is 4.
- Predecessor at distance 2 or more. The history is
  ``shift(Hp, usable ? Vp : 0)``, where ``Hp`` is the history that the
  predecessor used, ``Vp`` its predicted value (its rspN_value), and
  ``usable`` its usable bit in the request's S2 cycle. ``g`` is
  ``max(gp-1, 0)`` when the predecessor is usable, where ``gp`` is its
  gap, and 4 when it is not.

An instance is usable when it won its L2 bank, hit in L2, was not formed
during the sweep, and has not been killed by a squash that acted in or
before the successor's S2 cycle, whether or not it was complete. A chain
that loses one value is therefore complete again after four usable
instances.

The L1 read is made whether or not a predecessor is found, and its result
is always reported in the context.

4.7 Response
------------

In S4 the L2 read of the request returns. The response carries:

- rspN_value: the L2 value when the request won its L2 bank and hit,
  else 0.
- rspN_confident: 1 exactly when CONTROL.enable is 1, the request is
  complete, it won both banks, it hit in L2, its L2 confidence is greater
  than THRESHOLD, it was not formed during the sweep, and it has not been
  killed by a squash acting in or before its S4 cycle.
- rspN_context: section 5. It is 0 for a request formed during the sweep.

A request is formed during the sweep when the sweep is active in its S1
cycle. Such a request reads no table, is no candidate for any later
request, and is answered with value 0, not confident.

4.8 Window
----------

At the end of every S4 cycle the four instances of that cycle are written
to the window as one group, whether or not each slot was valid. An entry
is valid when its request was valid, not formed during the sweep, and not
killed by a squash acting in or before that cycle. The window keeps the
newest ``WINDOW_ENTRIES/4`` groups. The oldest group is overwritten, and
it is not searched in the cycle in which it is overwritten.

5 Context
=========

The context returns with each training update, so that training needs no
state from the prediction. Its layout is fixed in the table below.

========  ===========  ===================================================
Bits      Name         Content
========  ===========  ===================================================
[41:0]    history      The history hashed for the L2 read
[42]      l1_read      The request won its L1 bank
[43]      l1_hit       The L1 read hit
[44]      l1_way       The hit way, or the victim way on a miss
[46:45]   l1_conf      Confidence of the hit way, 0 on a miss
[47]      l2_read      The request won its L2 bank
[48]      l2_hit       The L2 read hit
[51:49]   l2_conf      Confidence of the hit entry, 0 on a miss
========  ===========  ===================================================

Fields of a level that was not read are 0. The history belongs to neither
level and is always given, except in a request formed during the sweep,
whose whole context is 0.

6 Training
==========

A training update presented in cycle ``m`` with trnN_valid high is
handled in T1 (``m+1``), T2 (``m+2``) and T3 (``m+3``). Updates are never
refused at the port. Training slot 0 is the older of the two. An update
whose T1 cycle falls in the sweep is dropped whole.

6.1 First level
---------------

The training unit keeps a ring of three places for each L1 bank, holding
the words of the last sets that training wrote in that bank, so that an
update of a set already at hand takes no read port from the requests. A
set written at an edge enters its bank's ring at the next edge. It takes
the ring's next place and displaces the set there, the following place
(place 0 after place 2) becomes the next one, and an older copy of the
same set leaves the ring. After a core reset every ring is empty and its
next place is place 0.

In T1 (cycle ``m+1``) the set of an update is held when a training update
writes it at edge ``m+2``, or when it is in its bank's ring as the ring
stands after edge ``m+2``. That ring holds the set written at edge
``m+1`` and no longer holds the set that it displaces at edge ``m+2``.

A set is named by its bank and its index ``l1_set(pc)``, and a ring holds
only sets of its own bank. At most one set of a bank is written at an
edge, since two training slots on one bank either share a set or the
second leaves L1 unchanged, and a set written by both slots enters once.

Training slot 1 that addresses the same bank as slot 0 but another set
leaves L1 unchanged and reads no bank, whether or not either set is
held. Every other update whose set is not held reads it under the
arbitration of section 4.5. In
T2 the update forms the new entry from the set as it stands after every
write made at earlier edges, including the writes made at edge ``m+2``.
Training slot 1, when it addresses the same set as slot 0, sees the set
after slot 0's update.

- Hit in way ``w``: the entry becomes ``{1, tag, conf', shift(Hw, result)}``
  with ``conf'`` as in section 4.3.
- Miss: the victim way becomes ``{1, tag, 1, shift(0, result)}``, and the
  other way's confidence ``c`` becomes ``max(c-1, 0)``.

The set is written at edge ``m+3``. When both slots write the same set,
only slot 1's words are written, since they already hold slot 0's update.
Whether a set is held changes only which requests lose the L1 bank, never
the entry written. The L1 update does not depend on the context.

6.2 Second level
----------------

In T1 the update computes ``l2_bank``, ``l2_index`` and ``l2_tag`` from
trnN_pc and the context history. The write is decided from the context
alone:

==============================================  ==============================
Context and values                              L2 write at edge ``m+4``
==============================================  ==============================
l2_read = 0                                     none
l2_hit = 1, predicted = result, l2_conf = 7     none
l2_hit = 1, predicted = result, l2_conf < 7     ``{1, l2_conf+1, tag}``, result
l2_hit = 1, predicted /= result                 ``{1, 0, tag}``, result
l2_hit = 0                                      ``{1, 0, tag}``, result
==============================================  ==============================

The training unit keeps the two entries of each bank that it wrote last,
each with its index, tag word and value. A written entry becomes the newer
kept entry of its bank, and the former newer entry becomes the older one,
unless it has the index just written, in which case the older entry
stays. The two kept entries of a bank therefore have different indices
and hold what the table holds there. After a core reset no entry is
kept, and a dropped write is never kept.

In T2 (cycle ``m+2``) the write is compared with the kept entry of its
bank and index, if there is one, as the kept entries stand after edge
``m+3``, so the write made at that edge counts. An increment is the
write ``{1, l2_conf+1, tag}`` decided from l2_hit = 1, predicted = result
and l2_conf < 7. The outcomes are given in the table below, the first row
that applies. The kept tag is bits [27:0] of the kept tag word.

=====================================================  =================================
Write and kept entry of its index                      L2 write at edge ``m+4``
=====================================================  =================================
No kept entry                                          as decided in T1
Increment, kept tag and value equal, kept conf ``c``   ``{1, c+1, tag}``, result, or
                                                       skipped when ``c`` is 7
Tag word and value equal to the kept entry's           skipped
Otherwise                                              as decided in T1
=====================================================  =================================

Instances that read one entry before training has written it carry the
same l2_conf in their contexts, so without the kept entries each correct
one of them would write the same confidence. A skipped write changes
nothing, since the entry already holds that word and value. It takes no
bank, so a training slot 1 write to the same bank in the same T3 cycle is
then made instead of dropped.

A write that is not skipped takes the bank in T3 under section 4.5.
Training slot 1 that loses the bank to slot 0 drops its L2 write. Since
the write is decided from the context, a write can replace an entry that
changed after the prediction read it.

6.3 Limitation
--------------

Histories in the window are built from predicted values. When a chain of
instances is predicted through the window, a training update can write an
L1 history that contains a predicted value that was never used and turned
out wrong. The core's squash is the only repair. The L1 update itself
shifts the actual result into the current entry, so retired values are
not lost between well-separated instances.

7 Squash
========

A squash presented in cycle ``s`` acts in cycle ``s+1``. It kills every
instance whose tag ``t`` satisfies ``(t - squash_seq) mod 256 < 128``, which
includes the squash tag itself. The core must keep the tags of all
instances in the predictor within a span of 128 for this to mean "younger
than the squash".

In its acting cycle ``s+1`` the squash:

- hides the killed entries of the window from every S1 search and clears
  their valid bits at the end of the cycle,
- hides killed instances in S2 to S4 from the S1 search and marks them,
  so that they are never written to the window, never supply a usable
  history, and are answered not confident,
- makes a predecessor that it kills unusable for a successor in S2.

Requests presented in cycle ``s``, together with the squash, are in S1 in
cycle ``s+1`` and are not killed by it. The responses already in S5 leave
as formed. Squashes in consecutive cycles each act in their own cycle. A
squash during the sweep has no visible effect. Squashes do not affect
training.

8 Resets
========

8.1 Core reset
--------------

core_rst_n is synchronized by two core_clk flip-flops, and the logic
behind them uses synchronous reset. Let edge ``a`` be the second rising
edge after core_rst_n falls, and edge ``e`` the second rising edge after
it rises. The synchronized reset is asserted in cycles ``a`` to ``e-1``,
and every core register is cleared at edges ``a+1`` to ``e``. So:

- requests, training updates and squashes presented in cycles ``a-1`` to
  ``e-1`` are dropped, and the responses due at the pins in cycle ``a+1``
  or later are never given,
- the pipelines, the window, the counters and the sweep state clear,
- every edge from ``a+1`` to ``e`` is an axi_clk edge. axi_phase in cycle
  ``a`` is as before the reset, so it can be 0 although edge ``a+1`` is an
  axi_clk edge, and it is 0 in cycles ``a+1`` to ``e``,
- the AXI4-Lite domain is held in reset, so axi_reset_out_n falls, the
  slave accepts no transfer, and CONTROL and THRESHOLD return to their
  reset values.

The first cycle out of reset is ``e``. Inputs presented in that cycle are
accepted. The sweep is active in the 256 cycles ``e`` to ``e+255`` and
writes zero words into every entry of all 16 memories. axi_phase is 1 in
cycles ``e+1``, ``e+3`` and so on, so the first axi_clk edge after the
reset is ``e+2``, two core cycles after the last edge in reset. With
axi_rst_n high, the AXI4-Lite domain leaves reset with the core, and
axi_reset_out_n rises at edge ``e+2``.

8.2 AXI4-Lite reset
-------------------

axi_rst_n is synchronized by two axi_clk flip-flops. The AXI4-Lite domain
is in reset while either synchronized reset is asserted, and its
registers are cleared at every axi_clk edge at which it is. So an AXI
reset alone takes effect at the third axi_clk edge after axi_rst_n falls
and ends at the second edge after it rises. axi_reset_out_n is the
inverted domain reset, registered on axi_clk, so it falls at the first
edge at which the domain's registers are cleared and rises at the edge
after the last.

In reset the slave drops every outstanding transfer, accepts none, and
holds its ready and valid outputs at 0. CONTROL and THRESHOLD return to
their reset values, so responses are not confident until software sets
enable again. The core domain keeps answering requests and training
throughout an AXI reset alone, and axi_clk keeps half the core_clk rate.

The master connected to the port must be reset by axi_reset_out_n, since a
core reset alone also abandons any accepted transfer. A transfer may start
at the first axi_clk edge after axi_reset_out_n rises.

8.3 Order
---------

No order between core_rst_n and axi_rst_n is required. Both are expected
low at power-up, and the core reset must last at least four core_clk
cycles. axi_rst_n must stay low for at least four core_clk cycles (two
axi_clk periods).

9 Cases of contention
=====================

The outcome of each case where two operations meet on one address or
resource is listed below.

====================================================  ====================================================
Case                                                  Outcome
====================================================  ====================================================
Same address in two slots of one cycle                The younger is incomplete and not confident
Same address at distance 1                            The younger is incomplete and not confident
Two requests on one L1 or L2 bank                     The lower slot wins, the other loses the bank
Training and request on one L1 bank                   Training wins, if its set is not held
Training update of a held L1 set                      Takes no L1 bank (section 6.1)
Training and request on one L2 bank                   Training wins, if it writes
Two training updates on one L1 bank, same set         Both update, slot 1 after slot 0
Two training updates on one L1 bank, other set        Slot 0 updates, slot 1 leaves L1 unchanged
Two training updates on one L1 way                    Slot 1's entry, which includes slot 0's update
Two training updates on one L2 bank                   Slot 0 writes, slot 1 drops its write, unless slot
                                                      0's write is skipped, when slot 1 writes
Training L2 increment of a kept entry, same value     Counts from the kept confidence (section 6.2)
Other training L2 write equal to a kept entry         Skipped, takes no bank (section 6.2)
Training write and request read of one L1 entry       The read returns the old entry
in one cycle
Squash with requests in the same cycle                Those requests come after the squash
Bypass or window match across a squash                A killed instance is never a usable predecessor
Squash during the sweep                               No visible effect
Write of CONTROL or THRESHOLD in flight               Section 3.2
AXI read of a counter while it counts                 Section 3.2
====================================================  ====================================================

10 Workload figures
===================

The sustained workload run of the testbench presents four requests and
two training updates in every cycle and prints these lines, each once, at
its end:

.. code-block:: text

   FIGURE responses_per_cycle <responses / cycles of the measured window>
   FIGURE lost_bank_share <responses that lost a bank / responses>
   FIGURE confident_share <confident responses / responses>
   FIGURE cycles <cycles of the measured window>

The required rate is 4.0 responses per cycle.
