.. ===========================================================================
.. interface.rst
.. Ports, packets, reset and ordering of crsic
.. ===========================================================================

=====================================
Morpeth-CRSIC interface specification
=====================================

1 Overview
==========

crsic receives the CRS pilot tones of one 20 MHz LTE carrier from the FFT
engine on a 128-bit ingress stream, cancels the pilots of up to two
interfering cells and sends cleaned serving-cell pilots, with the serving
cell's channel estimate, on a 256-bit egress stream to the channel
estimator. Both streams use a valid/ready handshake. A beat is transferred
at a rising edge of clk at which both valid and ready are high. There is one
clock, clk, and one synchronous active-low reset, rst_n.

2 Ports
=======

The ports are listed in the table below. Every in_* input is captured in a
flip-flop with no logic in front, and every output comes straight from a
flip-flop. in_valid also reaches the in_ready flip-flop, through a few
gates shared with the reset, so that in_ready falls after a transfer
(section 5). out_ready steers only
the egress output register and its skid entries. The pipeline's advance is
derived from registered state, never from a port.

.. table:: Ports

   ============ ===== ===== ====== =============================================
   Port         Dir   Width Edge   Function
   ============ ===== ===== ====== =============================================
   clk          in    1     south  1105.92 MHz functional, 100 MHz scan shift
   rst_n        in    1     south  synchronous reset, active low
   in_valid     in    1     west   ingress beat valid
   in_ready     out   1     west   ingress beat accepted when both are high
   in_data      in    128   west   beat payload (section 3)
   in_tag       in    8     west   beat type and last flag (section 3.1)
   out_valid    out   1     east   egress beat valid
   out_ready    in    1     east   egress beat accepted when both are high
   out_data     out   256   east   cleaned pilot and estimate, or status
   out_tag      out   16    east   beat type, port, tone index and flags
   scan_en      in    1     south  scan shift enable, clock-gate test enable
   scan_in      in    16    south  scan chain inputs
   scan_out     out   16    south  scan chain outputs
   ============ ===== ===== ====== =============================================

scan_out is tied low in the RTL and driven by the scan chains in the
netlist. scan_en must be low in functional operation.

3 Ingress
=========

3.1 Beat types
--------------

in_tag carries the beat type and the last flag. Reserved tag bits are
ignored.

.. table:: in_tag

   ====== ======= ============================================================
   Bits   Field   Meaning
   ====== ======= ============================================================
   1:0    type    0 pilot, 1 header, 2 configuration, 3 reserved
   2      last    set on the last pilot beat of a burst
   7:3    \-      reserved
   ====== ======= ============================================================

A beat of type 3 is dropped and counted (section 6.3).

3.2 Pilot beat
--------------

A pilot beat carries one tone of one antenna port for all four receive
antennas. Antenna a occupies in_data[32a+31:32a], with I in the low 16 bits
and Q in the high 16 bits. Each value is signed with 13 fraction bits.

A burst is a header beat followed by 400 pilot beats. Pilot beat j of the
burst (j = 0 to 399, counted from the header) is tone m = j / 2 (integer
division) of antenna port p = j mod 2. The FFT engine therefore sends the
two ports' tones of one pilot index back to back, port 0 first. The last
flag is set on beat 399.

3.3 Header beat
---------------

The header names the CRS symbol that the following pilots belong to.

.. table:: Header fields

   ======= ======== ===========================================================
   Bits    Field    Meaning
   ======= ======== ===========================================================
   4:0     ns       slot number, 0 to 19
   10:8    l        OFDM symbol number in the slot, 0 to 6
   16      ext_cp   1 for extended cyclic prefix, 0 for normal
   ======= ======== ===========================================================

All other bits are ignored. N_CP of the sequence initialisation is 1 for
normal and 0 for extended cyclic prefix. The values are used as given. A
slot number above 19 is not rejected.

3.4 Configuration beat
----------------------

A configuration packet is one beat. It is stored as pending and takes effect
at the next header that is accepted. A later configuration beat before that
header replaces the pending one.

.. table:: Configuration fields

   ======= ============ =====================================================
   Bits    Field        Meaning
   ======= ============ =====================================================
   8:0     id_serving   physical cell ID of the serving cell, 0 to 503
   24:16   id_int1      cell ID of interferer 1
   40:32   id_int2      cell ID of interferer 2
   49:48   n_int        active interferers, 0 to 2 (3 is taken as 2)
   58:56   est_shift    estimate recursion coefficient 2^-est_shift
   66:64   res_shift    residual recursion coefficient 2^-res_shift
   95:80   floor        loading floor, unsigned with 12 fraction bits
   ======= ============ =====================================================

All other bits are ignored. Interferer 1 is active when n_int is 1 or more,
and interferer 2 when n_int is 2 or more. Cell IDs above 503 are used as
given. After reset the configuration is all zeros: serving cell ID 0, no
active interferer, both shifts 0 and a floor of 0.

4 Egress
========

4.1 out_tag
-----------

.. table:: out_tag

   ====== ========= ==========================================================
   Bits   Field     Meaning
   ====== ========= ==========================================================
   1:0    type      0 cleaned pilot, 1 status
   2      port      antenna port of the pilot (0 for status)
   10:3   tone      pilot index m, 0 to 199 (0 for status)
   11     last      pilot: port 1 and m = 199. Status: always 1
   12     error     pilot: emitted when its symbol closed with an error.
                    Status: the symbol closed with an error
   13     prev      pilot: the previous symbol's tone was used
   15:14  \-        zero
   ====== ========= ==========================================================

4.2 Pilot beat
--------------

out_data[127:0] holds the cleaned pilot tone of the four antennas and
out_data[255:128] the serving cell's filtered channel estimate for the same
resource block and port, both in the in_data layout (antenna a at bits
32a+31:32a, I low, Q high, signed with 13 fraction bits). The arithmetic is
given in the specification, section 3.

4.3 Status beat
---------------

A status packet is one beat. One is sent after each symbol closes, behind
the symbol's last cleaned pilot, and one after each configuration beat, in
stream order with the pilots.

.. table:: Status fields (out_data)

   ======== =========== =====================================================
   Bits     Field       Meaning
   ======== =========== =====================================================
   1:0      kind        0 symbol status, 1 configuration status
   2        error       symbol closed with an error (0 for configuration)
   3        prev        the symbol used the previous symbol's tones
   31:16    pilots      pilot beats accepted into the symbol (0 for
                        configuration)
   47:32    dropped     beats dropped since the previous status packet,
                        saturating at 65535
   52:48    ns          slot number of the symbol's header
   58:56    l           symbol number of the symbol's header
   59       ext_cp      cyclic prefix of the symbol's header
   72:64    id_serving  configuration in effect for the symbol, or the
   88:80    id_int1     configuration just received
   104:96   id_int2
   113:112  n_int
   118:116  state_valid stored state valid for cells 0 to 2 after the symbol
                        (configuration status: the flags after the beats
                        ahead of it in stream order)
   ======== =========== =====================================================

All other bits are zero. A configuration status carries the header fields
of the last symbol that was opened (zero after reset), and error, prev and
pilots are 0. A stored n_int of 3 is reported as 2.

With out_ready high, a status packet is transferred at most 64 cycles after
the transfer of the beat that triggered it. That beat is the configuration
beat, or the beat that closed the symbol (section 6.2). The bound holds for
any number and spacing of configuration beats.

5 Flow control
==============

in_ready and out_valid come straight from flip-flops, so in_ready is a
registered grant. A beat offered while in_ready is low is not taken, and
the source must hold it. in_ready is low in the cycle after every
transfer. The block takes at most one ingress beat every two cycles, and
fewer while it emits more than one token for a beat (a second pilot, the
pending pilots of a close, or a status packet), while a posted memory
write waits for its memory, or while it waits for the pipeline to drain
ahead of a header (section 6.2). Otherwise in_ready is high whenever the
block can take the next beat, and it stays high until a beat is
transferred.

A beat first offered at the third edge after the previous transfer or
later is therefore taken in the cycle in which it is offered, and one
offered at the first or second edge is taken at the second or third,
except in the cases of the following table. The third edge applies while
the beat before it still waits in the skid for a slot. A source that
sends one pilot every three cycles thus takes 1,197 cycles for the 400
pilot beats of a burst, plus those stalls.

.. table:: Ingress stalls

   ======================================= ==================================
   Condition                               The next beat is taken
   ======================================= ==================================
   the previous beat was a configuration   at the latest at the sixth edge
   beat, or a pilot beat of tone 2 or 199  after that beat's transfer, when
   that does not close the symbol          offered by then
   the previous beat closed a symbol       once the close's pilots and
                                           status have entered the pipeline
   the previous beat was a header          once the header has been
                                           accepted (section 6.2)
   the pipeline stands (egress             later by the cycles it stands
   backpressure, or a posted memory
   write buffer full)
   reset                                   as section 7 gives
   ======================================= ==================================

out_ready may change in any cycle. A beat is held on out_data and out_tag
until it is taken.

6 Behaviour
===========

6.1 Normal operation
--------------------

For each port the block keeps a window of three consecutive tones. Pilot m
of port p uses the tones s, s+1 and s+2 of the same port and symbol, with
s = min(max(m-1, 0), 197), and, when allowed (section 6.4), tone m of the
same port in the previous CRS symbol. The window of pilot m is complete when
tone s+2 has been accepted, and the pilot then enters the pipeline. Tone 2
of a port therefore completes pilots 0 and 1, and tone 199 completes pilots
198 and 199.

Cleaned pilots leave in the order in which their windows complete: for a
complete burst, port 0 pilots 0 and 1, port 1 pilots 0 and 1, then port 0
pilot 2, port 1 pilot 2 and so on, ending with port 0 pilots 198 and 199
followed by port 1 pilots 198 and 199. The symbol status follows.

The latency of a pilot is counted from the edge at which tone s+2 of its
window is transferred on the ingress to the edge at which the cleaned pilot
is transferred on the egress, with out_ready high. It is at most 64 cycles.
A pilot emitted at an error close (section 6.2) is counted from the
transfer of the beat that closed the symbol.

6.2 Symbols
-----------

A header opens a symbol. A header is transferred like any other beat and
then held until every pilot and status packet of the previous symbol has
left the pipeline and every posted memory write has completed. in_ready
stays low meanwhile. Accepting the header applies the pending
configuration.

A symbol closes at its 400th pilot beat. It is error-free when the 400th
pilot beat, and only it, has the last flag. It closes with an error:

* at a pilot beat with the last flag before the 400th,
* at a header that arrives before the 400th pilot (the header then opens
  the next symbol in the usual way),
* when the 400th pilot beat lacks the last flag.

At an error close, each port that has received three tones or more (K
tones) emits its pending pilot K-1 with the window K-3 to K-1, port 0 first.
A port with fewer than three tones emits nothing and writes no state, and a
port with all 200 tones has nothing pending. Only the pilots emitted at the
close carry the error flag, so the pilots of a symbol that closes at its
400th beat without the last flag carry none. The symbol status follows the
last of them. Pilot beats after the 400th are dropped (section 6.3). The
last flag of a header, configuration or reserved beat is ignored.

6.3 Dropped beats
-----------------

After reset and after each symbol closes, pilot beats are dropped until a
header is accepted. Dropped pilots, and beats of the reserved type, are
counted and reported in the first status packet whose trigger (a close or
a configuration beat) follows them in stream order, after which the count
restarts from zero.

6.4 Previous-symbol tones
-------------------------

The tone memory of each port holds the last symbol's tones. The previous
tone of pilot m is used only when all of the following hold at the header:

* the last symbol closed error-free,
* that symbol's header is the CRS symbol just before the new one: for
  normal CP, (ns, 4) precedes (ns+1 mod 20, 0) and (ns, 0) precedes
  (ns, 4); for extended CP the second CRS symbol is l = 3. The slot after
  slot 19 is 0, and after a higher value it is ns + 1 modulo 32,
* the header's cyclic prefix equals the last symbol's,
* the configuration applied at this header has the same cell IDs and the
  same number of active interferers as the last symbol's.

A header with any other symbol number has no predecessor. Otherwise the
pilot is solved from three equations. Tone validity is cleared when a header
is accepted and set again when the symbol closes error-free.

6.5 Stored state
----------------

Each cell has a state-valid flag for its stored estimates and residuals. It
is cleared by reset, when the cell's ID changes, and when the cell is
inactive after a header. It is set for each active cell when a symbol
closes error-free. A pilot uses the flags as they stand after its own
symbol's header, so the update at a close never reaches pilots of that
symbol that are still in flight. While a cell's flag is clear, its recursion
takes the fresh estimate and its loading is the configured floor.

An inactive interferer has no pilot in any equation, its estimate is zero
and it contributes nothing to the cleaned pilot.

7 Reset
=======

rst_n is sampled at every rising edge of clk. Let E be the first edge that
samples it low and L the last edge that samples it low (L = E for a reset of
one cycle, which is the shortest that has full effect).

.. table:: Reset timing

   ===================== ====================================================
   Edge                  Effect
   ===================== ====================================================
   E                     in_ready and out_valid are low after this edge
   E+2 to L+2            every register of the pipeline, the skid buffers,
                         the configuration and the flags is reset, and every
                         pilot in flight is discarded
   L+3                   the logic runs again, in_ready still low
   L+4                   in_ready rises, and a waiting beat is transferred
                         at L+5
   ===================== ====================================================

A beat transferred at edge E on either stream is a normal transfer. An
ingress beat transferred at E is discarded by the reset. At power-up
in_ready and out_valid are unknown until edge E, so neither neighbour may
transfer a beat at or before edge E. in_ready and out_valid stay low from
edge E to edge L+3, so no transfer happens while the logic is in reset.
After reset pilot beats are dropped until a header arrives. The SRAM
contents are not cleared, but the tone and state-valid flags are.

out_data and out_tag are not reset. They hold a beat only while out_valid
is high, and may be unknown in simulation before the first beat leaves.

8 Shared resources
==================

The outcome where requests meet on one memory or buffer is given below.

.. table:: Resource conflicts

   ================================= =========================================
   Requests                          Outcome
   ================================= =========================================
   tone memory: previous-tone read,  all three are served. The previous tone m
   current-tone write and canceller  is read before tone m is written, and
   read-back of port p               the canceller reads tone m after it is
                                     written. No cycle carries two accesses.
   per-cell memory: first pilot of   the second pilot uses the first pilot's
   an RB and port, then the second   read (held), forms the RB average and
                                     writes once. The first pilot's output
                                     uses its own estimate only.
   posted write against a read of    the read wins, the write waits in its
   the same memory                   buffer. No entry is read while a write to
                                     it is pending.
   header against the drain          the header waits until the pipeline and
                                     the write buffers are empty.
   configuration beat mid-burst      stored as pending, applied at the next
                                     header. Its status packet goes out in
                                     stream order.
   status packet against pilots      one stream, in order: a status never
                                     overtakes a pilot.
   ================================= =========================================
