Trial synthesis at 16, 32 and 48 flows
======================================

Run of 2026-12-23, 17:50 UTC, engine RTL of 16:51, Yosys generic mapping (`synth -flatten`, then `stat`), one run
per FLOWS value.

The requirements let the number of interleaved flows per engine lie between 16 and 48, chosen after trial
synthesis to come nearest the estimate of 26,000 cells per engine. The engine RTL came out well above the
estimate at every size, and FLOWS moves the count only through the per-flow pointers, groups and flags.

.. list-table::
   :header-rows: 1

   * - FLOWS
     - generic cells
     - flops
   * - 16
     - 36,670
     - (not recorded)
   * - 32
     - 38,966
     - 7,174
   * - 48
     - 39,512
     - (not recorded)

The byte buffer's end marks (1,024 flops), the eight slots (1,935), the match FIFO (976) and the two read ports
(833) do not depend on FLOWS. We set FLOWS to 16, the size nearest the estimate. Throughput does not depend on
it either: the bench's seven-flow run uses seven of the sixteen contexts. The later ASAP7 synthesis of one RTL
snapshot gave 40,111 cells at 16, 42,587 at 32 and 42,691 at 48, which agrees.
