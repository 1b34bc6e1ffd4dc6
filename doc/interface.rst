..
   ============================================================================
   interface.rst  Lochsa-SUS ports, packets and reset behaviour
   ============================================================================

==========================================
Lochsa-SUS interface
==========================================

Lochsa-SUS takes channel groups and configuration packets on one 128-bit
AXI4-Stream input and returns the selected users of each group on a 64-bit
AXI4-Stream output. Everything in this document is visible at the ports. The
function that maps a group to its result is given in the specification
(``doc/spec.rst``, section 2).

This document describes release 1.1. Against release 1.0.1 no port is added or
changed, and two packet fields that release 1.0.1 ignores take a meaning: the
cap enable in bit 20 of configuration beat 8 (section 2.3) and the group layer
cap in bits 123 to 120 of channel beat 0 (section 2.2). A source that never
sets bit 20 of configuration beat 8 sees the behaviour of release 1.0.1,
whatever it puts in bits 127 to 120 of channel beat 0.

1 Ports
=======

The block has the following ports. Every port is timed to the rising edge of
``clk``.

=====================  ===  =====  ==============================================
Port                   Dir  Width  Function
=====================  ===  =====  ==============================================
``clk``                in   1      Core clock, and scan clock in shift mode
``rst_n``              in   1      Synchronous reset, active low
``s_axis_tdata``       in   128    Channel coefficients or configuration words
``s_axis_tuser``       in   1      High for a configuration packet
``s_axis_tlast``       in   1      Last beat of a packet
``s_axis_tvalid``      in   1      Input beat valid
``s_axis_tready``      out  1      Input beat accepted
``m_axis_tdata``       out  64     One result beat
``m_axis_tlast``       out  1      Last beat of a group's result
``m_axis_tvalid``      out  1      Result beat valid
``m_axis_tready``      in   1      Result beat accepted
``scan_enable``        in   1      Scan shift, and test enable of every clock gate
``scan_in``            in   32     Scan chain inputs
``scan_out``           out  32     Scan chain outputs
=====================  ===  =====  ==============================================

A beat transfers on a rising edge of ``clk`` at which both ``tvalid`` and
``tready`` of its stream are high. Both streams follow AXI4-Stream: once
``m_axis_tvalid`` is high, ``m_axis_tdata`` and ``m_axis_tlast`` hold until the
beat transfers. ``s_axis_tready`` never depends combinationally on an input.

``scan_in`` is not read and ``scan_out`` is low until scan insertion. In
functional operation ``scan_enable`` must be low.

2 Input stream
==============

2.1 Packets
-----------

The input stream carries two kinds of packet. A source must drive
``s_axis_tuser`` at its packet's kind on every beat; the block reads it on the
first beat only. The following table gives the packet lengths.

=============  ================  =====  ==============================================
Packet         ``s_axis_tuser``  Beats  Content
=============  ================  =====  ==============================================
Channel        0                 1024   One group, 64 users by 64 antennas
Configuration  1                 9      Weights, threshold, layer count and cap enable
=============  ================  =====  ==============================================

A packet ends at the beat with ``s_axis_tlast`` high, or at its full length,
whichever comes first. A packet is well formed when ``s_axis_tlast`` is high on
its last beat and on no other. A packet that ends early, or reaches its full
length with ``s_axis_tlast`` low, is malformed. The beat after the end of a
packet is the first beat of the next packet, so a missing ``s_axis_tlast`` costs
a channel packet at most that packet, and sets the configuration error when a
configuration packet loses it (section 2.3).

2.2 Channel packet
------------------

Beat k of a channel packet (k = 0 to 1023) carries antennas 4w to 4w+3 of user
u, where u = k div 16 and w = k mod 16. The packet is therefore user-major. The
following table gives the fields of a beat. Antenna 4w+j sits in lane j of the
beat.

===============  ==========================================================
Bits             Field
===============  ==========================================================
24j+11 : 24j     In-phase part of antenna 4w+j, signed Q1.11
24j+23 : 24j+12  Quadrature part of antenna 4w+j, signed Q1.11
119 : 96         Group tag, on beat 0 only
123 : 120        Group layer cap minus one (G), on beat 0 only
127 : 124        Ignored
===============  ==========================================================

Bits 127 to 96 of beats 1 to 1023 are ignored. The group tag is the low 24
bits of the spare field of beat 0. It is returned in every result beat of the
group and is not otherwise interpreted. G limits the layers of its own group
when the cap is enabled (section 3.1), and is ignored otherwise.

2.3 Configuration packet
------------------------

Beats 0 to 7 of a configuration packet carry the 64 weights, eight a beat. The
weight of user 8b+j sits in bits 16j+15 to 16j of beat b. Beat 8 carries the
threshold, the layer count and the cap enable as follows.

========  ==================================================================
Bits      Field
========  ==================================================================
15 : 0    Threshold T, unsigned Q0.16. The value 0xFFFF turns the test off
19 : 16   Layer count minus one (L), so 0 selects one layer and 15 selects 16
20        Cap enable. When set, G of each channel packet applies
127 : 21  Ignored
========  ==================================================================

Weights are unsigned Q1.15, so 0x8000 is a unit weight. A well-formed
configuration packet applies to every channel packet whose first beat arrives
after the configuration packet's last beat, until the next configuration
packet. A group keeps the configuration that it was loaded with, whatever
arrives while it waits or is being selected.

A malformed configuration packet sets the configuration error. While the error
stands, every channel group is answered with one result beat that has the
configuration error bit set, and no group is selected. The next well-formed
configuration packet, or a reset, clears the error. The weights that a
malformed packet delivered are written into the pending configuration but are
never used, because every group is refused until a well-formed packet rewrites
all nine beats. Threshold, layer count and cap enable are taken only from
beat 8 of a well-formed packet, so a malformed packet leaves all three as they
were. A channel packet whose first beat follows beat 8 in the next cycle
already takes the new values.

2.4 Flow control
----------------

The block holds two groups: one being selected and one loaded behind it.
``s_axis_tready`` is high during a packet, and between packets while a bank set
is free. A group's set is freed at the end of the first cycle in which its last
result beat is valid, whether or not the beat transfers, and a group that is
not selected holds its set in the same way. ``s_axis_tready`` is low during
reset (section 4). A configuration packet is accepted under the same rule, so
it can wait behind a full bank.

3 Output stream
===============

3.1 Result beat
---------------

Every accepted channel packet gives a result packet of at least one beat, in
the order in which the channel packets arrived. A group that is selected gives
one beat for each selected layer, in layer order, and ``m_axis_tlast`` is high
on the last one. The following table gives the fields of a beat.

========  ===========  ======================================================
Bits      Field        Meaning
========  ===========  ======================================================
23 : 0    ``tag``      Group tag of the channel packet
29 : 24   ``user``     Selected user index, 0 to 63
33 : 30   ``layer``    Layer of this beat, 0 to 15
57 : 34   ``norm``     Residual norm of the user when it was selected
58        ``sel``      The beat carries a selected user
59        ``short``    Selection ended before the effective layer count
60        ``len_err``  The channel packet was malformed
61        ``cfg_err``  The configuration error stood when the packet arrived
63 : 62   reserved     Zero
========  ===========  ======================================================

``norm`` has the format of the residual norm in the specification (unsigned,
24 bits, 16 fractional bits). For layer 0 it is the user's original norm.

The effective layer count of a group is the most layers that it can select.
The following table gives it from L and the cap enable of the configuration
in force at the group's first beat (section 2.3) and from G of its beat 0
(section 2.2).

==========  ===========  =====================
Cap enable  G            Effective layer count
==========  ===========  =====================
0           any          L + 1
1           below L      G + 1
1           L or above   L + 1
==========  ===========  =====================

The effective count is fixed at the group's first beat, together with its tag
and configuration, and nothing that arrives later changes it. A cap at or
above the configured count has no effect.

``short`` is set on the last beat of a group whose selection ended because no
remaining user had a metric above zero before the effective layer count was
reached. On such a group's last beat ``sel`` is set if at least one layer was
selected. A group that reaches its effective count ends with ``short`` clear,
whether the cap or the layer count set that count. When no user qualifies in
round 0 (an all-zero group, or all weights zero), the result is one beat with
``sel`` clear, ``short`` set, ``m_axis_tlast`` high, and ``user``, ``layer``
and ``norm`` zero.

A malformed channel packet, or any channel packet that arrives while the
configuration error stands, is not selected. Its result is one beat with
``m_axis_tlast`` high, ``sel`` and ``short`` clear, ``len_err`` and ``cfg_err``
as they apply, and ``user``, ``layer`` and ``norm`` zero. Its tag is that of
its first beat.

3.2 Result timing
-----------------

The beat of a layer is released when the next layer's user is known or the
selection ends, so the last beat can carry ``m_axis_tlast``. Selection pauses
while ``m_axis_tready`` holds the stream, and no beat is ever dropped. While
``m_axis_tready`` is high, the beats of one group are at most 1,149 cycles
apart by the RTL's schedule. The longest gaps come early in a group of 64
users with none dropped, where a reciprocal square root, the rebuild of a basis
vector and a projection pass of 16 batches of 64 cycles lie between two
winners (specification, section 3.5).

4 Reset
=======

``rst_n`` is sampled on the rising edge of ``clk``. The first edge at which it
is sampled low is edge E.

* From the cycle after edge E, ``s_axis_tready`` and ``m_axis_tvalid`` are
  low, so no beat transfers at edge E+1 or later while the block is in reset.
* The first edge at which ``rst_n`` is sampled high again is edge R. Both
  handshake outputs stay low until edge R+3 and can rise in the cycle after it.
  A source may offer a beat from then on, and it is taken in that first cycle
  if a bank set is free.

The reset discards the group being selected, the group loaded behind it, any
partial packet, and the configuration, which returns to the values below. A
result packet that was being sent when the reset came is not completed, so the
sink sees it without ``m_axis_tlast``. The tags of every group that had not
sent its last result beat by edge E are lost: no result beat ever carries them.
After reset the next beat accepted is the first beat of a new packet. The rest
of a packet cut by the reset therefore arrives as a new packet that ends
early. The rest of a channel packet is answered as a malformed channel packet,
one ``len_err`` beat with the tag of the rest's first beat, and the rest of a
configuration packet sets the configuration error.

The configuration after reset is the following.

==============  ========================  ==========================
Field           Value                     Effect
==============  ========================  ==========================
Weights         0x8000 for every user     Unit weights
Threshold       0xFFFF                    No user is dropped
Layer count     15                        16 layers
Cap enable      0                         G is ignored
Config error    clear
==============  ========================  ==========================

After scan shift, functional operation starts with a reset.

5 Where requests meet
=====================

The following table gives the outcome wherever two requests meet on one
resource.

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Configuration packet while a group is loaded   Not possible, since packets do not interleave
Configuration packet while a group waits or    Accepted if a bank set is free. It applies to
is selected                                    later groups only. The waiting or selected
                                               group keeps the effective layer count fixed
                                               at its first beat, whatever cap enable and L
                                               the new packet carries
Both bank sets hold groups with different      Each set holds the effective count of its own
caps, or one capped and one not                group, and each group ends at its own count
Malformed configuration packet with bit 20     The cap enable keeps its value, as do T and
of beat 8 set or clear                         L. The configuration error then refuses every
                                               group until a well-formed packet, which sets
                                               the cap enable from its own bit 20, so the
                                               value kept is never seen at the ports
Refused group (malformed, or arrived while     Not selected. G has no effect, and the result
the configuration error stood) with the cap    is the single flagged beat of section 3.1
enabled
Channel packet after reset, before any         The cap enable is 0, so G is ignored and the
configuration packet                           group selects up to 16 layers
Group arrives while both bank sets hold        ``s_axis_tready`` stays low until the end of
groups                                         the first cycle in which the older group's
                                               last result beat is valid, which frees its
                                               set, and rises in the next cycle
End of selection (the first cycle in which     The freed set can be claimed in the cycle
the group's last result beat is valid) and     after the end, never in the same cycle
first beat of the next group in the same
cycle
Result back-pressure                           Selection pauses at the next layer. Loading goes
                                               on while a bank set is free
Reset and a beat at edge E                     The beat transfers, since the handshake
                                               outputs fall only after edge E, and is
                                               discarded with the partial packet
=============================================  ==============================================
