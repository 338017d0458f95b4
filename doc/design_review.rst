.. ===========================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ===========================================================================

======================
crsic design review
======================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. Each finding below is a
failing case worked through the plan. A second reading of the plan and the
requirements added DR-15 to DR-18. The repair of the RTL after its freeze
(the ingress grant, the status queue and the assertions in shift mode) was
reviewed in the same way, which gave DR-19 to DR-23. The last column names
the test or run that covers the case. Bench runs are named by their plusargs
(tests/cases/ and tb/crsic_tb.sv).

.. table:: Review findings

   ====== ========================== ======== ============================== ==============================
   ID     Failing case               Severity Fix                            Covered by
   ====== ========================== ======== ============================== ==============================
   DR-1   SRAM read data lost when   serious  read data captured in the      case=workload ready=random,
          the stage after the read            cycle after the read whatever  case=pace4 ready=random
          stalls                              the stall, held until the
                                              consumer advances
   DR-2   pivot at or below zero     serious  every pivot clamped to D_MIN   case=edge (collinear pilots,
          (zero floor, collinear              before its reciprocal          zero input, first symbol);
          pilots, inactive cell,                                             model test of recip over
          zero input)                                                        512 to 2^17-1
   DR-3   headless, short or long    serious  pilots dropped until a         case=resets, case=malformed
          bursts mislabel tones and           header; close at the 400th
          hang the pipeline                   pilot; error close drains
   DR-4   LANES above 2 overruns the serious  schedule planned for one       first synthesis record
          single-port memories                pilot every 2 cycles; LANES    (runs/); access assertions
                                              stays 2
   DR-5   tone memory accesses       serious  accesses tied to stage         access assertions in every
          collide in normal traffic           parity, writes posted          run, case=pace3, case=pace4,
                                                                             case=irregular
   DR-6   serving estimate off by a  serious  serving estimate scaled by     model test of a noise-free
          factor of 2                         sqrt(2), canceller unscaled    channel; every bench run
   DR-7   first pilot of an RB late  serious  each pilot leaves after its    FIGURE latency_cycles of
                                              own solve with the running     case=workload
                                              RB average
   DR-8   egress skid one entry      serious  output register and two skid   case=irregular ready=drop
          short                               entries
   DR-9   reset reaches the ports    serious  in_ready and out_valid fall at case=resets
          late; short reset misses            the first edge that samples
          gated registers                     rst_n low; valid bits never
                                              gated
   DR-10  clock-gate rule broke the  minor    valid bits clocked every       pilot count in every run
          valid bits                          cycle
   DR-11  residual recursion had no  minor    first pilot reads the residual case=workload (four
          old value                           again at the filter            symbols)
   DR-12  out_tag too narrow         minor    out_tag is 16 bits             every bench run compares
                                                                             every tag bit
   DR-13  area estimate left out the minor    cell area recomputed at the    first synthesis record
          flops                               first synthesis                (runs/)
   DR-14  unknown SRAM contents in a minor    fresh values selected, never   scripts/reset_sim.sh (cases
          four-state simulation               multiplied by zero             resets and edge in Icarus);
                                                                             no read reaches a word that
                                                                             is still unknown
   DR-15  previous-symbol pilots     serious  the previous tone is used only case=gaps (slot 4 to slot 6
          need not belong to the              when the stored symbol is the  gap, extended CP)
          stored tones (MBSFN gap)            CRS symbol just before the
                                              new one, with the same cells
   DR-16  a burst cut after 1 to 5   serious  a port with fewer than three   case=malformed (bursts of 1
          pilots has no edge window           tones emits nothing at an      to 5 pilots)
          and can hang                        error close
   DR-17  an interferer switched off serious  a cell's state is invalidated  case=gaps (interferer off
          and on reuses its old               whenever it is inactive after  and on with the same ID)
          estimate                            a header; inactive pilots are
                                              zero
   DR-18  correlator and filter      serious  residual reads tied to stages  access assertions in every
          residual reads meet on one          of opposite parity, which      run, case=irregular
          macro                               never hold tokens in one
                                              cycle
   DR-19  a clean close on tone 199  minor    the sixth-edge stall applies   case=pace3 (third symbol: beat
          held the next beat to the           only to beats that do not      399 at gap 4, then a
          seventh edge, against one           close a symbol; the bench      configuration beat at gap 2)
          of two stall rules that             leaves the beat after a close
          applied to it                       unbounded
   DR-20  posted-write stalls were   minor    the stall table names every    interface section 5; the
          missing from the stall              stand of the pipeline          bench cannot see these stalls
          table
   DR-21  a beat offered at the      minor    the rule counts from the third case=irregular under the
          second edge waited a cycle          edge, and the wait at the      stated rule
          behind a beat still in the          second edge is stated
          skid
   DR-22  the status queue needs 13  minor    statuses leave the window at   case=statuses (peak occupancy
          entries, not 25: statuses           least two slots apart, so 13   13); the egress asserts the
          are at least 4 advances             entries suffice. Not made in   bound in every run
          apart, since each trigger           run r15, which was under way
          needs an idle window                with 25 (588 flops unused)
   DR-23  in_valid passes three      minor    interface section 2 and the    run r15 at global routing:
          gates to the in_ready               integration notes say "a few   +66.5 ps of setup at the
          register, not one                   gates"                         in_ready register
   ====== ========================== ======== ============================== ==============================
