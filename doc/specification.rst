Jedburgh-REX specification
==========================

Jedburgh-REX is the pattern-matching block of the inspection processor. It holds eight copies of one regex
engine (`rex_engine`, the hardened partition) behind a top (`rex_cluster`). The top takes byte streams on a
128-bit AXI4-Stream, steers each beat by its flow tag to one engine, merges the engines' 64-bit match records
into one AXI4-Stream, and gives software an APB register block for the rule tables and the counters. Each
engine runs a two-byte-stride DFA with default transitions over 16 interleaved flows. The block is built in
ASAP7 and runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers, including the rules of a step and the outcome wherever two requests
meet, is specified in *Jedburgh-REX interface*. Here we explain how the design carries it out, where its parts
are placed, and how its main sizes and margins follow from the requirements.

.. code-block:: text

    s_axis (west)                                   m_axis, apb (south)
         |                                                 ^      ^
     skid register -> steering table -> hub         merger |   APB front end (pclk)
                                         |            ^            |
                                         |            |      register block
                                  spine, two stages   |            |
                                         |            |            |
              +--------------------------+------------+------------+
              |  in_, cfg_               match_, evt_              |
              v                                                    v
        rex_engine 0 ... rex_engine 7 (match_ and evt_ back along the strips,
                                      the north row's through a relay register)

Engine
------

States, banks and labels
~~~~~~~~~~~~~~~~~~~~~~~~

A state is 11 bits wide. Its low three bits select one of the eight transition banks and its upper eight bits
the word in that bank, so consecutive states fall in different banks. State 0x1A5, for example, is word 0x34
of bank 5. A bank word holds two labeled transitions and a default pointer, in the layout given in
*Jedburgh-REX interface*, section Engine tables.

Each byte of a step is mapped to a 6-bit class by its own class map, MAP_FIRST for the first byte and
MAP_SECOND for the second. A map word has one 8-bit lane for each of the four rule groups, so the group only
selects a lane of the word that the byte addresses. The two classes form the 12-bit label of the step. If, in
group 2, "G" maps to class 17 as a first byte and "E" to class 4 as a second byte, the step over "GE" has the
label 17 × 64 + 4 = 0x444. The rules of a step, its default hops, the pad class and the table error are given
in *Jedburgh-REX interface*, section Matching, and are not repeated here.

The step loop
~~~~~~~~~~~~~

Two read ports share the eight banks through a crossbar. Each port runs a loop of two cycles.

1. Compare cycle. The port's registered bank word is compared with the step's label (two 12-bit compares).
   The next address is selected from transition A, transition B, the default pointer, a cached word's
   transition (or the cached start word's transition that it leads to) and the state of a newly issued step,
   its bank is decoded, and the address goes straight to the address pins of that bank.
2. Read cycle. The bank reads the word, and the word crosses the 8-to-1 crossbar into the port's word
   register. The label, the two bytes and the hop count move in registers beside it.

The compare cycle is the one that the architecture fixes. It runs from the word register through the two
compares, the select and the bank decode to the bank's address pins, and the eight banks are placed around
the compare logic to keep its wires short (see Floorplan).

Each port serves four slots and steps two of them, one in each phase of its loop, so the port can issue a read
in every cycle (see Slots and flow scheduling). The first step of a message, and the step after one that ended
without a transition, start from the group's start state, whose word comes from the cache through the crossbar
without a bank read.

When both ports address one bank in the same cycle, the port that holds priority reads and the other issues
the same address again in its next turn, two cycles later. Priority changes on every collision, so the loser
of one collision wins its retry.

Default-target cache
~~~~~~~~~~~~~~~~~~~~

The cache holds eight bank words in flops. Four entries hold the start-state words, one per rule group. The
other four hold the default targets most recently read from the banks, replaced in turn, and a target that
both ports read in one cycle is kept once.

In every read cycle the port compares all eight cached words with the step's label and registers the results.
In the following compare cycle, when the registered word misses both labels and has a default, its default
pointer is compared with the cache tags. On a hit the step takes the cached word's transition in that same
cycle, so a cached hop costs neither a bank read nor a turn of the loop. A hop whose target is not cached
reads the bank and costs one turn.

A default chain often ends at the start state of its group, so the cache also serves a second hop to that
start state. Every entry carries one flag per rule group, set as its word is written (a start word at the
fill, a recent target when it is inserted) when its default pointer is that group's start state. When the cached word misses the label, its flag for
the step's group is set and the start word (whose label compares were registered with the others) takes the
label, the step takes the start word's transition in the same compare cycle, with two hops. Say group 0
starts at 0x092, and state 0x02A misses "ba" and falls back to 0x05D, which is cached, misses too and falls
back to 0x092. The start word takes "ba" back to 0x02A, so the whole step is one bank read and one turn. Any
other second hop from a cached word reads its target from the bank. A start word can be the first hop too:
with START[0] = S0 and START[1] = S1, a step of group 0 whose word falls back to S1, whose word falls back
to S0, takes S0's transition in the same compare cycle. The start entries' flags take 16 flops.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - step
     - bank reads
     - loop turns
   * - no hop, one hop to a cached target, or two hops through a cached target to the group's start state
     - 1
     - 1
   * - one hop to a target that is not cached
     - 2
     - 2
   * - two hops otherwise, one or both targets cached
     - 2
     - 2
   * - two hops, neither cached
     - 3
     - 3

A step that starts from a start state takes that first word from the cache, one bank read fewer. Apart from
the start state, a cached word that misses the label sends its own default hop to the bank even when that
target is cached too, which keeps the compare cycle to one tag lookup. The start state needs no second
lookup, because the flags are kept with the cached word. A turn is two cycles, so a flow's next step issues
at most six cycles after its previous one, unless a bank read lost a collision. The requirements allow seven.

In the compare cycle the start word's transition, its bank and the flags all come from registers, and a tag
hit selects them as it selects the cached word's own transitions, so the step loop keeps its length. In the
placed engines of 2026-12-25 (slow corner, estimated parasitics, ideal clocks) the loop's worst path, from a
port's default pointer to a bank's address pins, arrives at 890.4 ps with the start flags and at 890.3 ps
without them, leaving 29.6 and 29.7 ps of slack. The flags add 535 cells (16 of them flops) to the engine's
synthesis, 39,089 against 38,554, which still fits the engine's committed outline of 120.96 x 211.68 um at its
floorplan (floorplan stage of 2026-12-25 12:10).

Tables change only while the engine is disabled. The cache is emptied each time the engine is enabled, and
port 0 reads the four start-state words from the banks into it before the first step.

Slots and flow scheduling
~~~~~~~~~~~~~~~~~~~~~~~~~

Eight slots each hold the working state of one loaded flow: its context, state and message byte count,
up to 16 staged bytes with their end marks, a two-entry label queue whose labels carry their own group, and
a count of its steps. Slots 0 to 3 belong to port 0 and slots 4 to 7 to port 1. Each of the four phases (two
per port) steps one slot of its port. The other slots stand by and are filled like the stepping ones, so a
standby slot has its first label ready when a phase takes it.

A phase keeps its slot while the slot holds a label or a complete step, so a flow keeps its phase while it
steps and its next step issues within six cycles. Once the slot is drained (no label and no complete step
left, or it is leaving), the phase takes another loaded slot of its port that the other phase does not step,
that has work and that has no step in flight. Of those it takes the slot whose flow was loaded first, which
each port tracks in a 4 x 4 matrix of load-order flops. The phase in its read cycle makes the change, so the
two phases of a port never take one slot. It does so in the read cycle of the old slot's last step, because
the slot then holds nothing more to label and will show drained in the next cycle. The new slot's first step
then issues in the compare cycle in which the last step of the old one completes (later if that step
hops), provided the new slot already holds a label. One whose queue is still empty waits a turn for it,
which with the hop runs of the bench happens at about one phase change in five. Say port 1 holds flows in slots 4 to 7, loaded in the order 4, 6, 7, 5, and
steps slots 4 and 6. When the flow in slot 4 gives way, slot 7 takes over that phase ahead of slot 5, and
slot 4 is unloaded. If that flow is loaded again into slot 4 at once, it still waits behind slot 5 for the
next free phase. A choice by slot number would let it step again ahead of a flow that had stood by longer.

The byte fetch unit reads one 8-byte word of the byte buffer a cycle, with its row of end marks, for the slot
with the fewest staged bytes. The word is read in the cycle after the choice and rotated in the next, so that
its first wanted byte lands behind the slot's staged bytes. A slot has at most one fetch in flight.

The label unit makes one label a cycle. It reads both class maps with a slot's next two bytes, and the label
reaches the slot's queue two cycles later. A label that reaches an empty queue can issue in that same cycle,
from the push. A label taken for a phase in its compare cycle arrives in time for that phase's next compare
cycle, so those phases go ahead of the ones in their read cycle. The unit serves, in this order:

#. a stepping slot with an empty queue whose phase is in its compare cycle,
#. the standby slot that a phase of its port will take next, while that phase's slot is down to its last
   label with nothing left to label, if the standby slot has an empty queue,
#. a stepping slot with one label whose phase is in its compare cycle,
#. any other stepping slot with an empty queue, then any other stepping slot with one label,
#. a standby slot with an empty queue, then a standby slot with one label.

Stepping slots are taken in round-robin order of the phases and standby slots by slot number. Standby slots
fill both entries of their queue in cycles that the stepping slots leave free, so a flow that takes a phase
usually has its labels ready.

A flow table in flops keeps, for every flow, the region's write pointer, the number of buffered bytes not yet
labeled, a pending message end and three group fields: the group of its latest beat, the group of the
message being labeled, and the number of bytes to be labeled before the latest group takes effect. A beat
whose group differs from the latest one sets that number to the flow's unlabeled bytes in front of it. A step
that starts a message once the number is zero takes the latest group, and every other step takes its
message's group, which the label carries through the slot and the read port to the record. A flow that is not in a slot and holds a complete step (two
bytes, or one byte with an end mark) waits. Waiting flows are loaded in round-robin order of their contexts,
into the lowest free slot of a port. Each port counts its flows that have work (loaded and not drained). A
port with exactly one takes the next flow, port 0 first, and otherwise the port with fewer does, port 0 on a
tie. Two flows alone in an engine therefore
share the two phases of one port, which never compare in the same cycle. On two ports they could compare in
the same cycles and, when their states share a bank, lose every other read to a collision. A slot that has
no complete step left is unloaded, and its state, message byte count and first-step flag (36 bits) are
written to the context store. At most one flow is loaded and one unloaded each cycle.

A stepping slot that has taken 64 turns of the loop since it was loaded leaves when a standby slot of its port
holds a flow with work. A turn is counted for each step and for each hop read from a bank, so the limit shares the
port's reads rather than its steps: a flow whose steps take two uncached hops gives way after about 22 steps, and a
flow without hops after 64. The leaving slot drops its staged bytes, which stay counted in the flow table and
are fetched again later, steps the labels it holds, lets its steps in flight finish and is unloaded. This
keeps a few busy flows from holding the slots (see Busy flows and waiting flows).

A port with fewer than two flows that have work leaves a phase idle. While no slot is leaving, the lowest
stepping slot of the other port then leaves in the same way, when that port holds three or more flows with
work. Its phase goes to a standby slot of its own port, and its flow is loaded again, into the port that is
short. A waiting flow that the short port has a free slot for is loaded there instead, and no slot leaves.

Byte buffer, end marks and contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The byte buffer (128 words of eight bytes) is split into one region per context, floor(128/FLOWS) words each,
which is eight words or 64 bytes at FLOWS = 16. Beats arrive in a six-entry input queue. The byte writer writes
one beat at a time into its flow's region, one word a cycle, as many bytes as the word, the beat and the
region's free space allow, so a nearly full region takes part of a beat and the rest follows once steps have
consumed bytes. Beats of one flow are written in their order, while beats of different flows may pass one
another. The writer chooses its next beat a cycle ahead: the oldest queued beat of its flow whose region has
room (or which carries no byte), oldest first. A beat whose region fills is put aside, with its write offset,
while another beat can go, and resumes where it stopped. Beats held while the engine is disabled go first, so
that a drain writes exactly the beats that were queued before the disable. Say flow 3's region is full and
its beat heads the queue, with a beat of flow 5 behind it: flow 5's beat is written at once, and flow 3's
follows as its steps free room. The engine returns one input credit for every beat that leaves the queue, and
six after reset.

The queue has six entries because of flows that step slowly. With beats in random order, a flow whose steps
take two uncached hops fills its region and then holds a queued beat, and with it a credit, for about 50
cycles while its steps free room two bytes at a time. A few such flows can hold most of the entries, and the
writer then stops while the flows without hops run dry and their phases idle. The entries beyond four let the
other flows' bytes in while slow flows hold the rest. On the bench's hop runs on a drawn engine (hop_draw,
seeds 1 to 120) 22 draws still read below 0.85 steps per cycle with six entries, against 37 with five, and on
the fixed table of hop_order one of 120 draws falls to 0.848 with six; this is an open item of sign-off (see
Throughput in *Jedburgh-REX interface*).

Every buffered byte has an end mark, held in 1,024 flops beside the byte buffer (a row of eight behind one
clock gate) and written with the bytes. The last byte of a TLAST beat is marked. Because the marks travel with
the bytes, a region can hold several messages of one flow. A flow waiting for a slot can hold "abc" with
TLAST and then "de" with TLAST, and it takes the steps (a, b), (c, pad), (d, e), each message starting from its
group's start state.

A TLAST beat with no valid byte ends the message after the flow's last written byte. The writer marks that
byte if it is still in the buffer, tells the slot if the flow is loaded, or sets the flow's pending end when
every byte has been consumed (see A message end that arrives late).

The context store holds 36 of its 46 bits for each context: state, message byte count and a flag that the next
step starts a message. The group and the buffer offsets are kept in the flow table, because every beat
updates them.

Match FIFO and event counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A step that takes a transition with a non-zero match mask produces one record. Both ports can finish a matching
step in one cycle, so the 16-entry match FIFO is built as two banks of eight, for even and odd positions, and
takes two records a cycle. No record may be dropped, so a full FIFO must stall the steps. The engine lets
steps issue only while at most 8 records are held. That leaves room for one step in flight in each of the four
stepping slots, two in the completion stage, and two more that can arrive while the room flag is a cycle old.
Records leave the engine one a cycle against the merger's four credits.

The event outputs (`evt_`) carry counts for the cycle rather than single strobes, for the same reason. The
top adds them into the engine's counters.

Configuration, enable and idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine holds its banks, its class maps and its four start-state registers. The top issues a table access
on the `cfg_` ports only while the engine reports `cfg_idle`. Bank accesses use the bank path of port 0, and
map accesses the label unit's map path. `cfg_ack` rises five cycles after `cfg_request` at the pins, with the
read word on `cfg_read_data` in that cycle only. In every other cycle the read bus is zero, so the top can OR
the eight engines' buses.

The engine runs in one of four modes: idle, fill, run and drain. When its enable falls it drains. It writes the
beats it still holds, including those that reach it within seven cycles after the enable, takes every step
that its buffered bytes allow and reports the records. It then discards the bytes that form no complete step,
returns to idle and raises `cfg_idle` once its match FIFO is empty. When its enable rises, every flow starts a
new message with an empty region, and the engine fills the cache before it runs.

Number of flows
~~~~~~~~~~~~~~~

FLOWS, the number of contexts per engine, is the one sizing parameter of the RTL, and the RTL elaborates at 16,
32 and 48. The rates given under Throughput in *Jedburgh-REX interface* are those of FLOWS = 16, the built value.
At FLOWS = 32 a region holds two 16-byte beats and at 48 one. One engine with seven busy flows whose full beats
arrive in random order, with `m_axis_tready` high, then takes the rates below (`any_order` and `hop_order`,
seeds 1 to 3, in bench builds of those sizes). Hops in runs fall below the 0.85 given under Throughput on
one of the three seeds at FLOWS = 32 and on all three at 48, which the bench lists as misses. A smaller region
fills sooner, so a flow in a hop run holds its queued beat longer, but we have not traced where those cycles go.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - steps per cycle
     - FLOWS = 32
     - FLOWS = 48
   * - one uncached hop a step
     - 0.985 to 0.988
     - 0.961 to 0.970
   * - hops in runs of 100 steps, two uncached hops a step in every other run
     - 0.849 to 0.869
     - 0.832 to 0.839

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - FLOWS
     - 16
     - 32
     - 48
   * - context field (bits)
     - 4
     - 5
     - 6
   * - region (words of 8 bytes)
     - 8
     - 4
     - 2
   * - context store
     - fakeregfile_32x46
     - fakeregfile_32x46
     - fakeregfile_64x64
   * - generic cells of the engine at trial synthesis
     - 36,670
     - 38,966
     - 39,512

We first assumed 32 flows and about 26,000 cells. The trial synthesis shows that the number of flows moves the cell
count little, because most flops are in the slots, the end marks, the match FIFO, the ports and the cache,
which do not depend on it. We build FLOWS = 16, which comes nearest the 26,000-cell estimate and gives each
flow a region of 64 bytes instead of 32. The throughput requirement counts seven or more busy flows per
engine, which 16 contexts cover.

Memories
~~~~~~~~

Every macro sits behind a wrapper module, and we simulate each with our own model of the kit macro.

.. list-table::
   :header-rows: 1
   :widths: 28 22 8 16 14

   * - memory
     - kit macro
     - count
     - size (um)
     - area (um2)
   * - transition banks, 256x64
     - fakeram_256x64
     - 8
     - 16.72 x 42.00
     - 5,617.9
   * - class maps, 256x32
     - fakeram7_256x32
     - 2
     - 8.36 x 42.00
     - 702.2
   * - byte buffer, 1R1W 128x64
     - fakeregfile_128x64
     - 1
     - 8.36 x 33.60
     - 280.9
   * - context store, 1R1W 32x46
     - fakeregfile_32x46
     - 1
     - 6.08 x 16.80
     - 102.1
   * - engine total
     -
     - 12
     -
     - 6,703.2

The block holds 96 macros. The context store is `fakeregfile_32x46` up to 32 contexts and
`fakeregfile_64x64` (8.36 x 28.00 um) above, so at FLOWS = 16 half of its words are unused. The macros come
with typical timing views only, so sign-off derates them by 10% and every timing figure that includes a macro
path is an estimate. Their Liberty power is
replaced by the specified 2.5 mW per bank and 1.5 mW per other macro.

Top
---

Ingress and steering
~~~~~~~~~~~~~~~~~~~~

Every beat enters a two-entry skid register at the pins (`rex_ingress`). `s_axis_tready` is the skid's
registered ready, so no ingress input reaches it in the same cycle. The two entries are filled and emptied in
turn, a write pointer naming the entry that the next beat fills and a read pointer the entry that the hub
sees. Each entry's data register loads from the pins in every cycle in which that entry is free.
`s_axis_tvalid` only sets the valid flops and the write pointer, because its 450 ps input budget leaves too
little of the cycle to drive the enables of all 153 data flops, and the hub's ready only clears them and
moves the read pointer. Behind the skid, the hub looks the beat's
tag up in the steering table, 256 entries of 12 bits in flops (mapped, engine, context, group), and registers
the entry with the beat. The reset map sends tag t to engine t[2:0] and context t[7:3], group 0, for every tag
whose t[7:3] is below FLOWS. At FLOWS = 16 this maps tags 0 to 127 and leaves 128 to 255 unmapped. An APB
access to the steering table borrows the lookup for one cycle and holds the ingress for that cycle.

Hub and spine
~~~~~~~~~~~~~

With the entry in hand, the hub decides in one cycle, and the rules apply in this order. A beat for an
unmapped tag is dropped and counted in UNMAPPED_DROPS. A beat for a disabled engine is dropped and counted in
that engine's DROPS, so an engine that is being reloaded never stalls the others. A beat with no valid byte
and no TLAST carries nothing and is discarded without a count. Any other beat waits for a credit of its
engine and then goes on. Its valid bytes are packed from lane 0 by a four-step compaction network (shifts of
1, 2, 4 and 8 lanes, two steps in each of two stages), which handles any TKEEP pattern, zero included. Lanes
at and above the byte count are sent as zero.

The send stage passes the beat on with its context, group, byte count and TLAST, and raises `in_valid` only
for the target. Two register stages carry every broadcast (beats, engine enables and table accesses) along
the spine. The first stands in the west strip beside the hub, west of every engine pin, and drives the engines
of columns 0 and 1 (`u_engine_0`, `u_engine_1`, `u_engine_5` and `u_engine_6`). The second stands between columns 1 and 2,
east of column 1's last pin and west of column 2's first, in a pocket of the channel there, 20 um north and
south of the spine (see Strips and channels). It registers the first stage's outputs again and drives the
engines of columns 2 to 4 (`u_engine_2`, `u_engine_3`, `u_engine_4` and `u_engine_7`). Every broadcast bit
therefore runs east only and takes one track along the spine. The first stage's wire passes the western
engines' pins on its way to the second stage, and the second stage's wire serves the eastern engines. An
eastern engine sees each beat, enable change and table access one cycle after a western engine would, and in
the same order. The stages' registers keep their names through synthesis, so that the placement can find
each stage by name (in the netlist, for example, `u_spine.east_data[18]$_DFF_P_`):

.. list-table::
   :header-rows: 1
   :widths: 10 58 8 24

   * - stage
     - registers in `u_spine`
     - flops
     - drives
   * - first
     - `west_valid`, `west_enable` and `west_request` (bit e for engine e), `west_context`, `west_group`,
       `west_count`, `west_last`, `west_data`, `west_write`, `west_table`, `west_index`, `west_write_data`
     - 241
     - engines 0, 1, 5 and 6, and the second stage
   * - second
     - `east_valid`, `east_enable` and `east_request` (bits 2, 3, 4 and 7), `east_context`, `east_group`,
       `east_count`, `east_last`, `east_data`, `east_write`, `east_table`, `east_index`, `east_write_data`
     - 229
     - engines 2, 3, 4 and 7

The input credits and idle flags come back through one register at the west end of the spine. The table
acknowledges and read data return through a chain of registers, one for each engine, that runs west along
each row: each register ORs its engine's `cfg_ack` and `cfg_read_data`, which are zero but in the
acknowledge's cycle, into what the register of the next engine east passes on, and the ends of the two rows
meet in one more register at the west end of the spine. Only 64 read wires then run along the spine between
two engines of a row, where 512 ran to the spine stage before. These return paths keep one segment, because
each is a single wire from one engine rather than a broadcast. On the global route of 2026-12-25 06:23, where
the broadcasts from the west end to `u_engine_4` missed setup by up to 450.7 ps, that engine's `in_credit` and
`cfg_idle` kept +363.2 and +312.9 ps at the slow corner, and no acknowledge of the chain less than +563 ps
(our own timing probe on that database). Each engine's reset takes one more register of its own, placed beside
that engine. The south row's match records and events run in one segment along the south strip to the merger
and the counters. Those of the north row pass one relay register (see Merger and Boundary timing budget).

Each engine holds six input credits and returns them only after its own reset has ended, one a cycle. An
input credit is usable at the hub two cycles after the engine returns it. A beat that takes a credit in the
hub's decision cycle D is at a western engine's `in_` ports in cycle D+3 and at an eastern engine's in D+4.
The engine returns the credit three cycles later at the soonest, so the hub can use it again in D+8 for a
western engine and in D+9 for an eastern one. Six credits thus carry up to six beats in nine cycles, 10.7
bytes a cycle in full beats, while an engine consumes at most two bytes a cycle (one label a cycle) and the
block's 13.6 bytes a cycle come to 1.7 for each engine. The bench's throughput runs gave the same figures with
the second stage as with the spine's single stage before it (`tb/run_bench.sh` of 2026-12-25 at commits 9d18026
and 9a44e66):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - bytes a cycle, one stage
     - bytes a cycle, two stages
     - steps a cycle, one stage
     - steps a cycle, two stages
   * - workload
     - 15.758
     - 15.760
     - 0.979
     - 0.978
   * - seven flows
     - 15.664
     - 15.666
     - 0.972
     - 0.972

The engine enables travel with the beats through the same stages, so at every engine the enable rises one
cycle before the first beat sent under the new setting and falls one cycle after the last beat sent under the
old one. The cases in which the extra cycle could change an outcome are worked through below. Cycles are
counted from cycle C, the first in which CONTROL holds its new value, and a western engine sees everything one
cycle earlier than the eastern figures given. The rise and the fall take the same path, but the hub raises
an engine's enable in the cycle in which CONTROL sets it and lowers it only in the cycle after CONTROL clears
it, so that the last beat decided under the old setting goes out with the enable still high. At the pins the
enable therefore rises in C+3 and falls in C+4.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - cycles at an eastern engine
     - outcome
   * - the engine is enabled
     - `cfg_enable` rises at its pins in C+3. The first beat under the new setting is decided in C at the
       soonest and reaches the pins in C+4.
     - the beat is taken under the new setting
   * - the engine is disabled while a beat for it is in the second stage
     - the last beat sent under the old setting was decided in C-1 and is at the pins in C+3. `cfg_enable`
       falls there in C+4.
     - the engine takes the beat as part of its drain
   * - the engine is enabled again after a disable
     - the hub sends a disabled engine no beat, so a beat in the second stage is one sent before the disable.
       It reaches the pins before the enable falls, and the next CONTROL write changes CONTROL in C+9 at the
       soonest (see below).
     - the engine sees the old beats, the low enable, the high enable and the new beats in that order, as a
       western engine does
   * - the core reset asserts while a beat is in the second stage
     - the spine's timed reset clears the valid, enable and request flags of both stages at the edge at which
       each engine's reset register falls. A beat at the pins in the cycle before is still captured, and the
       engine's own reset clears it two cycles later.
     - no beat survives the reset. After it the hub holds no credit until the engines grant theirs, so both
       stages stay empty. Engines are reset only with the core domain.
   * - a table access right after an enable
     - STATUS bit e needs CONTROL bit e clear, so it falls in C
     - the access completes with PSLVERR
   * - an enable, a disable and a table access, each as soon as the last
     - the idle flag falls in the spine in C+6. The disable is decoded in C+8 at the soonest, so STATUS never
       shows the flag from before the enable. The flag rises again only after the engine has drained.
     - the access completes with PSLVERR until the engine is idle, then it is carried out

The last row rests on the register handshake. A CONTROL write is decoded in C-1 and acknowledged in C+2.
Even when the APB side reacts at once, the request's fall passes the core's two-flop synchronizer by C+4, the
register block drops the acknowledge in C+5, and the next request passes the synchronizer again before its
decode in C+8. The idle flag's round trip (C+6 for an eastern engine) is shorter, so STATUS needs no hold after
a CONTROL change. A further register on the enable or idle path must keep that round trip below eight cycles,
or STATUS must be held low for the round trip after every CONTROL write. A simulation probe outside the bench
(2026-12-25, `pclk` at 10 GHz) wrote CONTROL to enable engine 4, then to disable it, then TABLE_WRITE as fast
as the handshake allowed. Each access was decoded 8 cycles after the CONTROL change before it, the idle flag
of engine 4 fell in the spine 6 cycles after the enable, and the table write completed with PSLVERR. At
100 MHz the next decode came 89 cycles after the CONTROL change.

A table access is passed on only while STATUS shows the engine disabled and idle. By then its enable has
fallen at the engine and it holds no beat, the hub sends it no new beat, and CONTROL cannot change before the
access's response, because the register block carries out one access at a time. The request and its fields
pass the same stages as the beats and enables, so no access meets a beat or an enable change at an engine,
and no table is written while it is in use.

Merger
~~~~~~

Each engine sends its records into its own four-entry buffer in the merger, against four credits. The south
row's records go straight into their buffers. The north row's records and events pass a relay register
(`rex_match_relay`) in the north strip on the way, because their run to the west strip is too long for one
cycle. The relay needs no flow control. A record is sent only against a credit, which already holds its
place in the buffer, so the relay passes every record once and in order, one cycle later. A
round-robin arbiter, which starts above the engine it served last, moves one record a cycle into the output
skid register and adds the engine number in bits 63:61. `m_axis_tdata` comes from that skid's read entry.
The output skid is built like the ingress skid, so `m_axis_tready` reaches only its read pointer and valid
flops and no data enable. Every record
taken from a buffer returns its credit from a merger flop. The first four credits of each engine are granted
eight cycles after the merger leaves reset, by which time the engines have left reset too.

The relay adds a cycle to the north row's credit loop (see Latencies). With four credits, one engine alone
can therefore send at most 0.8 records a cycle in the south row and 0.67 in the north row. The merger's
output takes one record a cycle for all eight engines together, and the workload produces one record every
eight steps.

Register block and APB handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB front end (`rex_apb_front`) is the only logic on `pclk`. It registers the APB inputs at the pins,
sets up the address and write data, and raises a request one `pclk` cycle later. The fields stay stable until
the next access. The core side (`rex_regs`) synchronizes the request, carries out the access and answers with
a held response and an acknowledge, which the front end synchronizes back before it raises `apb_pready`. The
request and acknowledge form a four-phase handshake. The front end also sees a synchronized copy of the core's
ready flag, and an access that finds the core domain in reset completes with PSLVERR without a request.

The core side owns every register: CONTROL, STATUS, the steering table, the table access registers and eight
counters for each engine. STATUS bit e is set when CONTROL bit e is clear and the engine's idle flag, as
registered in the spine, is high. A table access is passed on the spine to the addressed engine's `cfg_` port
only while that bit is set, and the response waits for the engine's `cfg_ack`, without a time-out. Each
counter is 32 bits in two clock-gated halves of 16. The carry out of the low half is registered and added to
the high half a cycle later, and a read adds a pending carry, so the register shows the exact count. An event
at an engine's port is counted after the delay given in Latencies.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - path
     - cycles
   * - beat taken at `s_axis` to its capture at the engine's `in_` ports
     - 5 `clk`, 6 `clk` for engines 2, 3, 4 and 7
   * - input credit returned by an engine to its use at the hub
     - 2 `clk`
   * - input credit round trip, from the hub's decision to the credit's next use, at the soonest
     - 8 `clk`, 9 `clk` for engines 2, 3, 4 and 7
   * - CONTROL change to the engine's idle flag in the spine
     - 5 `clk`, 6 `clk` for engines 2, 3, 4 and 7
   * - CONTROL change to the register block's decode of the next access, at the soonest
     - 8 `clk`
   * - record at an engine's `match_` ports to its buffer in the merger
     - 1 `clk`, north row 2 `clk`
   * - event at an engine's `evt_` ports to its counter
     - 2 `clk`, north row 3 `clk`
   * - record credit loop, from a record at the `match_` ports to the next record on its credit, with the
       record taken at once
     - 5 `clk`, north row 6 `clk`
   * - `cfg_request` to `cfg_ack` at the engine's pins
     - 5 `clk`
   * - table access, register block to response
     - engine's 5 + 3 `clk` for engines 0 and 5, one more for each engine between the engine and the west
       end of its row, and one more for the second stage at engines 2, 3, 4 and 7 (engine 2: 5 + 6, engine 4:
       5 + 8, engine 7: 5 + 6)
   * - APB register or steering access, setup cycle to `apb_pready`
     - 7 `pclk`, 8 for an access whose setup cycle is the first after `presetn` rises
   * - APB table access, setup cycle to `apb_pready`
     - 8 `pclk` without the read chain, 9 for an access whose setup cycle is the first after `presetn` rises.
       The chain and the second stage add 1 to 6 `clk`, which can add one `pclk` (not measured).
   * - APB access refused during a core reset, setup cycle to `apb_pready`
     - 3 `pclk`, 4 for an access whose setup cycle is the first after `presetn` rises

An APB access of n `pclk` has `apb_pready` high in the nth `pclk` cycle after its setup cycle. An access set up in
the first cycle after `presetn` rises takes one cycle more, because the front end's port registers leave the
timed APB reset one edge after the port hold. The first of those cycles begins at the first rising edge of
`pclk` after `presetn` rises. A master that starts the setup phase as `presetn` rises, between two edges, makes
the cycle in which the reset ends its setup cycle, and that access takes 9 `pclk`, because the port registers
take their first value at the third rising edge after `presetn` rises. The `apb_timing` run measures 7, 8 and 9
for these three cases, and 3 for an access refused during a core reset.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - period
     - mode
     - drives
   * - clk
     - 1.0 ns
     - func
     - the engines, hub, merger and register block
   * - pclk
     - 10 ns
     - func
     - the APB front end, asynchronous to `clk`
   * - test_clk
     - 10 ns
     - shift
     - both domains, through the clock muxes

`clk` and `pclk` are asynchronous. Only two things cross between them: the register handshake and the core
reset status seen by the APB side. Each crossing goes through a two-flop synchronizer wrapper and is bounded
by a `set_max_delay` of one core period. The held address and data are not synchronized, because they are
stable for at least two cycles of the receiving clock before the synchronized request samples them.

The engine builds its own clock tree from SLVT buffers. Its SRAM clock pins are taken off the net before the
tree is built, and each then gets a buffer of its own beside the pin, driven from the nearest leaf buffer's
input, so that the memories are clocked with the registers rather than by a tree of their own. Each clock mux
at the top is sized up to the strongest SLVT variant of its gate before the tree is built. The tree command's
latency balancing has left a clock gate's clock pin unconnected at the top (one or two of the steering table's
entries in each build of 2026-12-24 and 25), so the clock-tree stage records every clock pin before the tree
and hangs any pin that the tree left open on the nearest leaf of the clock gates' tree of its net, through a
buffer of its own.

At the top, the tree command alone spread the core clock's arrival at the flops over 931 to 1,094 ps at the
slow corner (tree of 2026-12-25 04:45). The steering table's gated entries came out earliest, because the
command starts the clock gates' part of the tree earlier than their own subtrees need, and leaves in the west
strip around y = 170 um came out latest. So the top's clock-tree stage balances the tree it gets before any
timing repair. It walks the tree from the clock mux and delays every subtree whose flops all arrive more than
50 ps before the latest flop, at the subtree's highest input, with a chain of LVT buffers (BUFx2), and repeats
until every flop and latch of the core clock lies within 50 ps of the latest. The target for the top's
core-clock flops is a spread of at most 60 ps at the slow corner, which our clock check holds. Then each
engine's clock pin gets a chain of its own, so that the middle of the engine's clock-tree arcs (its timing
view's `min_clock_tree_path` and `max_clock_tree_path` on `clk`, 205.4 and 272.0 ps at the slow corner) lands
on the top flops' mean arrival. An engine's registers then see the clock within about 33 ps of the top's mean,
so paths into and out of the engine see the same clock as paths inside the top.

Resets
~~~~~~

`rst_n` resets the core domain and `presetn` the APB domain. Each asserts asynchronously and is released
through its own reset synchronizer, which gives two outputs. The first asserts at once and releases after two
clock edges, and it is used only to hold the domain's ports low (`s_axis_tready`, `m_axis_tvalid`,
`apb_pready`), so no port accepts a transfer while the logic behind it is in reset. The second is the same
signal one flop later. It asserts and releases on a clock edge, and every synchronous reset of the domain uses
it, so static timing covers the reset of every register. While a reset is asserted, the clock gates of its
domain are held open, so registers behind a gate see the clock edges that clear them.

Each unit of the top registers the timed core reset once more, and the engines get it through the spine's
register and one register beside each engine. The engines leave reset with the hub's ports and grant their
input credits only after that, so a beat accepted in the first cycle after release waits at the hub instead
of reaching an engine in reset. Counted from the rising edge of `rst_n`:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - event after `rst_n` rises
     - `clk` cycles
   * - timed core reset released
     - 3
   * - resets of the top's units released
     - 4
   * - `s_axis_tready` high, engine `rst_n` port released
     - 5
   * - first input credit from an engine
     - 6
   * - first match credit at an engine's port
     - 13

The APB side sees the core reset through the core's ready flag, which rises five cycles after `rst_n`, and a
two-flop synchronizer on `pclk`. This takes up to about three `pclk` cycles, so an access that starts just
after the core reset ends can still complete with PSLVERR, within the window that the interface allows.
What a reset of one domain alone does, and each reset's minimum length, are given in *Jedburgh-REX
interface*, section Clocks and resets.

Test
~~~~

In `shift` mode `test_mode` switches both clock muxes to `test_clk` (100 MHz) and holds the reset
synchronizers' outputs inactive, and `scan_en` opens the clock gates through their test enables. Synthesis
maps the flops to a scannable master, and our placement script swaps them to SDFH scan flops and stitches
the chains in placement order; at the top a chain takes the flops behind one clock gate together, so that it
crosses between branches of the tree as seldom as it can. No scan flop has an asynchronous reset, so only the
reset synchronizers use reset flops, and they stay off the chains.

The engine has two chains, stitched in its placed database, 3,754 flops each on the current RTL (engine-r1).
Each ends on the flop of its half of the engine nearest its `scan_out` pin (2.9 um and 43.2 um away on
engine-r1), since the functional mode times `scan_out` like every other port: a chain that ended at the engine's
far end, 170 um from its pin, missed output setup by 21.0 ps (engine-q1). The top has sixteen
(`scan_in[15:0]`), and `scan_in[2e+1:2e]` enters engine e. Chain k runs through engine k/2's chain k mod 2,
leaves it at that engine's `scan_out`, and goes on through 638 or 639 of the top's own flops, taken near that
engine and then in a compact block of the west strip, to `scan_out[k]`. Every chain is 4,392 or 4,393 flops
long on the current RTL (top-r1's placement of 2026-12-31 15:40). The APB domain's 133 flops form one segment near the end of chain 0, between two lockup latches (DLLx1).
The first holds the core flop's data for the APB flop, and the second lets the chain end on a core flop again,
so every `scan_out` keeps its budget on the core clock. No chain ends on a synchronizer's first stage.

The chains invert at every flop, because SDFH has only a QN output, so a pattern comes out inverted from a
chain of 4,393 flops and unchanged from one of 4,392.

Throughput
----------

Our first estimate assumed one hop per step, each read from a bank. A step then needs two turns of the loop,
so the four stepping slots give at most one step a cycle, and the label unit also gives at most one label a
cycle. States are spread over the banks by their low bits, so two reads that issue in one cycle hit the same
bank one time in eight. The loser loses one of the two issues that the ports make in that cycle, which costs
1/16 of the issues:

    1 - 1/8 x 1/2 = 0.94 steps per cycle

This is before slot swaps, against the required 0.85.

The figure is weakest when the hops of a flow come in runs, which the requirement allows as long as steps
average one hop. Take all flows with the same payload: 100 steps without a hop, then 100 steps with two hops
each. Without the cached-hop compare, the first part is held to one step a cycle by the label unit, and the
four stepping slots need at least 392 cycles for their 400 steps, because they start with at most eight
queued labels. In the second part a step takes three turns, or six cycles, so 400 steps take 600 cycles. That
is 800 steps in 992 cycles, or 0.81.

The built loop resolves a cached hop in the compare cycle that finds it (see Default-target cache). A hop to a
start state, or to another hot target, then costs no turn, and neither does a second hop from a cached
target to the group's start state. In the example above both hops are of these kinds, so the second part
takes one turn a step, and both parts are held only by the label unit, with half of the loop's turns to
spare. Hops that the cache serves read no bank, so they do not collide either. These are estimates. The
testbench measures the rate in the runs listed under Verification, and it stays above 0.96 in all of them.

The spare turns matter when the states of a run share banks. Before the cache served the second hop, every
two-hop step read the start word from its bank, so the second part took two turns a step, exactly the label
unit's rate, and every collision cost a step. We probed that traffic outside the testbench on 2026-12-25: the
payload of the hop_runs run on all 16 flows of one engine, over 16 tables whose ten states took random
numbers. Twelve tables gave 0.97 steps per cycle, but the four whose start state shares a bank with the state
after it gave 0.67. In the worst of them 38% of the reads collided, half of them between two reads of one
word, and the retries cost about 1,480 of its 1,570 lost cycles. With the second hop served by the cache
every table gives at least 0.987, and a collision costs a spare turn rather than a step. A second probe on
random default trees of one and of four rule groups (16 tables each) went from at worst 0.79 and 0.87 to at
least 0.984.

Floorplan
---------

Placement
~~~~~~~~~

Cells are not placed abutted at either level. Every cell keeps one free site (54 nm) on each side whenever it
is legalized, and two in global placement, so that neighbouring cells' pins do not compete for the same M1 and
M2 access points. The padding changes spacing, not cell area, so utilization is counted as before. At the
engine it takes the rows from about 42% to about 52% of their length after the global route.

Engine outline
~~~~~~~~~~~~~~

The engine's core is sized so that it reaches the 53% utilization target after routing. Its area is the
macro area plus the expected final cell area and the taps, divided by 0.53. The final cell area is the
synthesized area with the flops swapped to scan flops, grown by 12% for the clock tree, hold buffers and
repair. The aspect ratio is 1:1.75, the width is rounded to the 0.432 um grid of sites and M5 tracks, the
height to 2.16 um, and a margin of 1.08 um surrounds the core.

.. list-table::
   :header-rows: 1
   :widths: 44 18 22

   * - item
     - first estimate
     - trial synthesis, FLOWS = 16
   * - standard cells
     - 26,000
     - 39,762
   * - synthesized cell area (um2)
     - 3,300
     - 5,146
   * - scan flop swap (um2)
     -
     - 505
   * - expected final cell area, x 1.12 (um2)
     -
     - 6,330
   * - macros (um2)
     - 6,703
     - 6,703
   * - taps (um2)
     -
     - 153
   * - core area at 53% (um2)
     - 18,870
     - 24,878
   * - core (um)
     - 104 x 182
     - 119.2 x 209.5
   * - die (um)
     -
     - 121.4 x 211.7

The first cell area was an estimate. The trial synthesis has 53% more cells than the estimated 26,000, 6,932 of
them flops, so the engine comes out 121.4 x 211.7 um instead of 104 x 182 um. Its placed utilization is
50.4%, which the clock tree and repair are expected to bring to about 52%.

Since the engine was signed off, its outline and pins are fixed inputs of its floorplan, because the top is
placed against the engine's abstract. They are kept in a generated file, written from the signed-off engine's
placed database of 2026-12-24 20:50, whose pins are those of its final database. The die is 120.96 x 211.68 um,
the core 118.80 x 209.52 um in 776 rows, and all 369 signal pins are on M5. An engine change must keep its
ports, and its expected final cell area, found as above, must fit the fixed core at 53% with the macros and
the estimated taps. That leaves 6,336 um2 for the final cells against 6,222 um2 for the RTL of commit 9d18026,
so the synthesized area with the scan swap can grow by about 100 um2 (2%). The floorplan stage stops when the
cells do not fit, or when a port has no committed pin or a committed pin no port.

The banks stand in two columns of four on the west and east edges, which take 168 um of the height
(4 x 42.00 um). They are mirrored so that every bank's pin edge faces the central column, where the compare,
crossbar and slots sit. The class maps, byte buffer and context store lie across the north end of that
column, near the ingress pins, in two back-to-back pairs, with the class maps facing the middle channel where
the label unit sits. In engine coordinates the north edge faces the spine and carries the `in_`, `cfg_`,
`clk`, `rst_n` and `scan_` pins on M5, and the south edge carries the `match_` and `evt_` pins, so records
leave at the end away from the ingress. Both rows of pins stay within the central column. Every port has a
flop within about 20 um of its pin, except `rst_n`, which in the current RTL still drives the synchronous
resets directly.

Top outline
~~~~~~~~~~~

The top is a 3:2 rectangle less its northeast notch, which is a third of its width by half its height. Five
engines stand in a south row (orientation R0, `u_engine_0` to `u_engine_4` from west to east) and three in a
north row (MX, so that their spine edge faces south, `u_engine_5` to `u_engine_7` over the first three
columns). The engines of the south row that lie under the notch set the height, because the south strip, an
engine and the spine must all fit below the notch. With heights in whole rows of 0.27 um:

    H/2 >= south strip + engine height + spine

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item (um)
     - estimated engine
     - trial engine
     - with the stage pocket
   * - engine
     - 104.0 x 182.3
     - 121.0 x 211.7
     - 121.0 x 211.7
   * - south strip + engine + spine
     - 12.2 + 182.3 + 11.1 = 205.5
     - 12.2 + 211.7 + 11.1 = 234.9
     - 12.2 + 211.7 + 11.1 = 234.9
   * - outline, 3:2
     - 616.4 x 410.9
     - 704.7 x 469.8
     - 704.7 x 469.8
   * - notch
     - 205.5 x 205.5
     - 234.9 x 234.9
     - 234.9 x 234.9
   * - north strip
     - 23.2
     - 23.2
     - 23.2
   * - west strip, east strip
     - 51.0, 12.2
     - 70.4, 12.2
     - 69.552, 12.204
   * - channels, west to east
     - 8.4
     - 4.32 each
     - 2.16, 11.664, 2.16, 2.16

The first column was the floorplan's first run, with a stand-in abstract of the estimated engine size and a
west strip of 51 um. The second column is the floorplan of the signed-off engine (floorplan stage of
2026-12-25, report `2_2_columns`), and the third that of the stage pocket (trial floorplan of 2026-12-25
15:31, same report). In every column the width across the south row is not binding: five engines, the four
channels and the two strips need less than 3 x H/2 (704.5 um against 704.7 um in the third, with the
west strip at its 69.552 um setting and the east strip at 12 um). The channel
west of column 2 is 27 steps of the 0.432 um engine grid (11.664 um, inside the 12 um limit) for the spine's
second register stage (see Strips and channels), the other three are at the 2.16 um minimum, and the west
strip takes what is left, 161 steps or 69.552 um. Engine x positions stay on that grid, which is the common
multiple of the site width and the M5 pitch, so that the engines' M5 pins stay on the top's tracks.

.. code-block:: text

          0       70                                 2W/3             W
     H    +-------+-----------------------------------+
          |       |  north strip                      |
          |       |  [ 5 ]   [ 6 ] P [ 7 ]   (MX)     |   notch
          |  west |                                   |   W/3 x H/2
    H/2   | strip +=========== spine =================+================+
          |       |                                                    |
          |       |  [ 0 ]   [ 1 ] P [ 2 ]   [ 3 ]   [ 4 ]   (R0)      |
          |       |  south strip                                       |
      0   +-------+----------------------------------------------------+

    P: the second spine stage's pocket, 20 um deep on each side of the spine

The west strip holds the ingress hub, with the ingress pins on the west edge, and the merger and register
block, with the match and APB pins on the south edge near the southwest corner. Top cells stand only in the
strips, the spine and the stage pocket. Rows are removed from the channels between engines and from the gap
between the north row and the notch, except in the channel west of column 2 within 20 um (74 rows) of the
spine on either side, and the notch itself is obstructed on every layer. Under the notch the spine runs along
the notch's south edge.

Strips and channels
~~~~~~~~~~~~~~~~~~~

The top routes over the engines on M6 and M7. The engine's abstract obstructs M1 to M5 whole and leaves M6
open but for its supply straps, so the top's horizontal wires use the spine and the strips on M2, M4 and M6,
and M6 over the engines where the spine is full. A 12 um strip offers about 333 M2, 250 M4 and 187 M6 tracks, 770 in all, against
about 375 match and event nets of the five south engines. The 11 um spine offers about 700 tracks (about 530 after the
router's layer adjustment) for the ingress and configuration broadcasts and the read chain's 64 wires for each
row. Every channel between engines, and the
spine, is at most 12 um wide.

The west strip is about 70 um wide (69.552 um on the engine grid). At 50 um the hub's densest 20 um tile held
89% of its free row area after the clock tree's repair.

The second spine stage's 217 broadcast flops and their 217 output inverters (the kit's scan flops give only
QN) stand in the pocket, off the spine's through path. The stage's 12 flops for one engine each (valid,
enable and request bits) are placed with the rest of the logic. In the spine, in a 40 um box west of column 2, the stage,
its hold and repair buffers and the read chain's cells had taken 671 cells and 27.6% of the box's area, and
208 of the 216 gcells that a ten-pass global-route probe left congested lay in that box, nearly all on M2,
M4 and M6 (clock-tree database of trial-d, 2026-12-25 12:18; box count by flow/cluster/box_count.tcl). Without
the stage the spine there carries about 147 nets that pass through and the stage's 217 outputs, about 364
in all, against about 670 free horizontal tracks (290 on M2, 230 on M4 and 150 on M6 between the straps),
about 570 after the router's layer adjustment of 0.15, so the spine itself has room and the broadcast fields
stay as they are. The pocket is the channel's 9.5 um of
rows between the engines' 1.08 um halos, 20 um north and south of the spine, 380 um2 against the stage's
about 98 um2 of cells. Each bit turns off the spine on a vertical layer (M3 or M5, about 260 and 200 tracks
across the pocket), passes its flop and inverter and turns back, so the spine at the crossing carries only
wires. The pocket has the top's own grid: M1 and M2 rails on its rows, the two M5 pairs of the top's 5.4 um
lattice that fall in the channel (VDD at x = 316.008 and 321.408 um) and a pair 0.7 um inside the rows' east
end, which lies 2.6 um past the lattice's last pair, so that no row end is fed from one side over more than
1.35 um, as in the engine, and the M6 straps that join them to the M7 grid across the channel's whole width,
because the top's M5 straps reach M7 only through M6. After repair, every 20 um x 20 um tile of either level may hold at most 85% of its free row area in standard
cells, which our density check holds. The ceiling is the engine's densest tile after its global route's repair
(84.3%), which the router cleared. The top's west strip, whose first detailed-route passes left tens of
thousands of markers, never came near it (51.4% at most in trial-k), so the strip's markers are not a matter of
cell density.

Boundary timing budget
~~~~~~~~~~~~~~~~~~~~~~

A path between a top flop and an engine port flop crosses one wire segment and must fit in one period less
the uncertainty, 1.000 - 0.030 = 0.970 ns. The engine keeps 0.27 ns for its side, a wire of about 20 um and
the port flop, and gives the top 0.70 ns, which its SDC states as the external delay of every port. At the slow
corner an RVT DFFHQNx1 flop takes about 0.10 ns from clock to output (20 ps slew, 6 fF) and needs about 0.03 ns
of setup. The LVT scan flops of the placed engine are faster (about 0.07 ns), so these figures leave a little
margin. The clock takes two lines of its own. The top's flops lie within 50 ps of the latest after the
clock-tree stage's balance (see Clocks, resets and test), which does not centre their mean, so a top flop may
be clocked up to 50 ps from the mean. Each engine's clock pin is set within about 10 ps of the mean less the
middle of the engine's clock-tree arcs, which span 205 to 272 ps, so an engine register may be clocked up to
about 43 ps from the mean. That gives 0.093 ns of skew in either direction. The SDC's on-chip variation
derates the late clock path by 5% up and the early one by 5% down below their common point at the clock mux,
about 1.05 ns of tree on each side after the balance, which costs another 0.105 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - item
     - top to engine (ns)
     - engine to top (ns)
   * - period less uncertainty
     - 0.970
     - 0.970
   * - engine side
     - 0.270
     - 0.270
   * - external delay
     - 0.700
     - 0.700
   * - clock to output of the launching flop
     - 0.100
     - (engine side)
   * - setup of the capturing flop
     - (engine side)
     - 0.030
   * - clock skew between the top's flops and the engine's registers
     - 0.093
     - 0.093
   * - on-chip variation on the clock paths below their common point
     - 0.105
     - 0.105
   * - left for the top's wire and buffers
     - 0.402
     - 0.472

The spine runs from the west strip to the east end of the south row, about 555 um with the estimated engines and
640 um with the trial engine. One segment over that run does not fit. With a single register stage at the
west end, held from 51.4 to 111.4 um, the global route of 2026-12-25 06:23 missed setup at the slow corner by
450.7 ps (`cfg_write_data[35]` into `u_engine_4`) and 344.7 ps (`in_data[18]` into `u_engine_4`), and that
window also stood over the pins of engines 0 and 5, which start at about 71 um, so some bits ran west and
back east where the route overflowed. The broadcasts therefore take two segments. The first stage stands at the east edge of
the west strip (x 49 to 69 um), west of every engine pin, and its segment runs east past the pins of columns
0 and 1 to the second stage in the pocket west of column 2 (x 315 to 324 um, up to 20 um off the spine),
about 250 um along the spine and up to 20 um into the pocket. That segment runs between two top flops, so it
has the whole period less uncertainty, clock to output, setup, 0.05 ns of skew and 0.105 ns of on-chip
variation, 0.685 ns, for about 270 um. The second stage's segment runs from the pocket, back up to 20 um to
the spine, past the pins of columns 2 to 4, whose far end lies at about 690 um, so about 390 um. On M6 with
the planned repeaters before columns 3 and 4 we estimate about 0.35 ns for it, inside the 0.402 ns left to the
top for a path into an engine. Each bit of a segment has one repeater before every engine column after the first that it serves,
placed by the flow in the spine's middle rows, in the order of the pins (flow/cluster/spine_repeaters.tcl),
so that the rows beside the pins stay free for reaching them. Left to timing repair, these nets became trees
of two-sink repeaters in the spine's lowest rows, where every global route of the top first overflowed.
A single stage halfway would also have halved the run, but each bit would then take two tracks west of it
(one in from the hub and one back out to the western engines), which the spine cannot carry. With the
western engines on the first stage and the eastern ones on the second, every bit keeps one track. The input
credits, idle flags and read chain keep one segment (see Hub and spine). The worst path of that route was
also launched with 1,047.7 ps of clock latency against 628.2 ps at the engine's clock pin, so part of its
miss is the top's clock skew, which the second stage does not change. The south row's match records and
events are not relayed. Their longest segment, from
the farthest engine along the south strip to the west strip, is about 560 um with the estimated engines and
580 um with the trial engine, and on M6 with repeaters we estimate 0.4 to 0.5 ns for it, against the 0.47 ns
left after skew and on-chip variation, so that segment may not fit. Its fix, if the route misses, is a relay
register like the north row's. The north row's run is longer, because it also turns down the west strip to the merger near the
southwest corner. The top's placement measured about 750 um for it, and the path missed by 95 ps at the
merger buffers' clock-gate enables. The north row's records and events therefore pass a relay register, to
be placed in the north strip about halfway along the run, which leaves two segments of about 375 um. Every
top-level port is also registered next to its pin, so the requirements' port budgets (450 ps in, 500 ps out)
meet only a short wire.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - signals
     - supply
   * - engine
     - M1 to M5
     - M1 and M2 rails, M5 straps, M6 straps (the engine's supply pins)
   * - top
     - M1 to M7
     - M1 and M2 rails, M5 and M6 straps in the strips, the spine and the stage pocket, M7 straps to the
       engines' M6 pins, M8 and M9 from the bumps

Power
-----

Power estimate
~~~~~~~~~~~~~~

At the peak workload (every flow busy, every step taking a default hop, matches at the full output rate) an
engine takes 35.50 mW, in the power run of 2026-12-25 21:37 on the rebuilt engine of af0abf1 (engine-af0,
runs/power-basis.rst). Of this, 26.00 mW is in its twelve memories at the specified figures (8 x 2.5 mW for
the banks and 4 x 1.5 mW for the others) and 9.50 mW is logic and clock. The eight engines take 284.0 mW.
These are estimates, because the memories' share is specified rather than modelled and the activity comes
from a simulation without cell delays. The top's own logic has not been run yet, and our first estimate for
it is 10 to 20 mW.

Sign-off adds the specified memory figures (`power.macro_mw`) to each memory instance's own Liberty power. So
that they are not counted twice, sign-off reads a run-time copy of each memory's Liberty with its internal and
leakage power taken out (flow/common/macro_lib.py, `make macro-libs`). The copy's timing is the kit's, which CI
checks. The runs before this basis counted the kit's Liberty power of the memories as well (74.7 mW an engine),
and that figure is kept in the records for comparison only.

Sign-off's power check runs at the typical corner, 0.70 V, so a rail's current is the power over 0.70 V, and
VSS returns what VDD brings in. A bump's share assumes an even spread over the 53 VDD and 48 VSS bumps. Every
figure below is an estimate, the engines' and the bumps' from the same run and the top's from our first
estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - current a rail
     - at the workload
     - at 1.25 times
   * - one engine
     - 50.7 mA
     - 63.4 mA
   * - eight engines
     - 405.7 mA
     - 507.1 mA
   * - top's own logic (first estimate, 10 to 20 mW)
     - 14 to 29 mA
     - 18 to 36 mA
   * - a VDD bump, engines only
     - 7.7 mA
     - 9.6 mA
   * - a VSS bump, engines only
     - 8.5 mA
     - 10.6 mA

Our first estimate was 40 to 45 mW an engine for 26,000 cells, about 47 to 55 mW when scaled to the
trial synthesis's 39,762 cells, and 0.6 to 0.75 A for the block at 0.63 V. It came before any power run and
is kept only because the first grid was sized from it.

Grid
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - level
     - layer
     - width at pitch (a net)
     - role
   * - engine
     - M1, M2
     - 0.018 um rails on every row
     - the cells' rails
   * - engine
     - M5
     - 0.12 um at 5.4 um, 0.12 um at 2.16 um over every memory, the context regfile included, and one pair
       two sites inside each row end beside a memory that the lattice leaves more than 1.35 um from its last
       pair (five in the engine)
     - joins the rails to M6; over the memories it picks up their M4 supply rails
   * - engine
     - M6
     - 0.288 um at 4.32 um
     - the engine's supply pins
   * - top
     - M1, M2, M5, M6
     - as in the engine, with one more M5 pair in the stage pocket
     - the strips', the spine's and the pocket's own grid (most M6 straps also cross the engines, see below)
   * - top
     - M7
     - 0.544 um at 10.8 um
     - over everything, the engines included, meeting their M6 pins
   * - top
     - M8
     - 1.6 um at 8 um
     - across M7
   * - top
     - M9
     - four straps of 1.6 um, 4 um apart, under each bump column, columns 50 um apart
     - from the bumps

*Jedburgh-REX power grid* gives every layer as built, with its offsets, vias and pins, from the engine's grid
stage of 2026-12-26 03:33 (engine-p1) and the top's of 2026-12-31 15:34 (top-r1).

The straps follow from the current and the drop budget below. An engine draws 50.7 mA a rail at the workload
(an estimate, see Power estimate) over its 25,605 um2, but its drop is set by the resistance that a single cell
sees to the nearest M5 strap of its net rather than by that mean. With the database's layer and via
resistances, a cell in the middle of a bay between straps 5.4 um apart sees about 48 ohm, and one between
straps 10.8 um apart about 85 ohm, 1.8 times as much (estimates, *Jedburgh-REX power grid*, section
Derivation). At 10.8 um the engine's drop would exceed its 0.6% share, so the straps stand every 5.4 um,
which still leaves 93% of the M5 tracks to the crossbar. Over the memories the straps run at 2.16 um, with no
halo around the memories' grids, because each memory's current enters its own M4 rails.

A row that a macro's halo cuts ends wherever the macro stands, and where its end lies beyond the lattice's last
pair, the rails of that stretch are fed from one side only. The rebuilt engine's sign-off run of 2026-12-25
20:33 (runs/power-basis.rst) found its worst drops there: 0.607% on VDD and 0.665% on VSS, at clock buffers in
the last 3 to 5 um of rows beside the map tables, against 0.6%. Such a row end now gets a pair of its own two
sites inside it, the core's whole height and cut at the macros like the lattice, wherever the lattice's last
pair is more than 1.35 um away (a quarter of the pitch, so that no rail end is fed over a longer cantilever
than half a lattice bay). Our own estimate before the route (flow/common/ir_estimate.tcl, relative figures)
put the worst drop 31% (VDD) and 40% (VSS) lower with these pairs, and moved it into the rows' interior. No
sign-off run has measured the engine with these pairs yet.

The context store's regfile, 6.08 um wide, had straps at 1.08 um and a twin beside each after the route while
its power counted the kit's Liberty power on top of the specified 1.5 mW (about 7 mW in all, 10.1 mV and then
4.21 mV at its centre). On the specified power alone it dropped 0.57 mV with those straps (run of 2026-12-25
21:37), so it is back on the common macro pitch with three straps of each net, and its twins are no longer
added (`ENGINE_PDN_DENSE_MACROS` is empty). The power ECO stage (flow/engine/power_eco.tcl) passes the
database through when no macro is named. M6 carries no signal inside the engine, so its straps are dense.

In the strips and the spine the top has the engine's rails, M5 pairs and M6 pairs, the M5 pairs at the
engine's 5.4 um pitch. With M5 pairs at 10.8 um, a whole `make signoff` run of commit e510395 read a drop of
2.055% (14.4 mV) on VSS, against the top's 1.8%, at a clock buffer of the spine in the middle of a bay
between two pairs (x 162.864, y 225.18 um), where a cell sees about 1.8 times the resistance to a strap that
it sees at 5.4 um (above). Our own estimate before the route (flow/common/ir_estimate.tcl on the clock-tree
database, relative figures, the engines at 42.13 mW each) read the worst VSS node of the top's own cells at
14.05 mV (2.01%) in the west strip with 10.8 um and at 10.64 mV with 5.4 um, below the 10.97 mV at engine 4's
supply pins, which is the same with either (runs/cluster-grid-select.rst). The lattice
stands 1.728 um from the core's west edge: the engines' edges fall at nine places modulo 5.4 um, pdngen runs a
pair that straddles an engine's edge over the whole column of engines (as it did at offsets of 2.7 and 0 um),
and 1.728 um puts every pair 0.37 um or more from every edge; the grid stage fails on an M5 strap over an
engine. The stage pocket adds a pair 0.7 um inside the east end of its rows (see Strips and channels). The top's M6 straps were meant to stop at the engines, which carry their own. In the grid stage's
database of trial-k, however, 99 of the 108 VSS straps run across the engines of both rows, and 50 of the 108
VDD straps run across engines (49 over the north row and one along the south row's north edge), while the other
VDD straps of the south row are cut at its engines. Over an engine these straps lie between its own M6 pins,
0.252 to 0.636 um from the nearest one, and they take M6 room that the engine's abstract leaves to the top's
wires. Why pdngen keeps some and cuts others has not been found.

At the top the engines' 405.7 mA a rail (an estimate, without the top's own logic) enters through 53 VDD and
48 VSS bumps, 7.7 and 8.5 mA a bump on average. No strap may be wider than 2 um, so each bump lands on four
M9 straps under its pad, and M8 spreads the current across to M7. The top's sizes are estimates, since no
IR-drop run of the top has been made yet.

Bumps lie on a 50 um grid centred on the die, with columns alternating VDD and VSS from the west and the first
VDD column at die x 27.36 um. None is placed over the notch or within 25 um of its edges. Twenty sites
lie over the notch, and the keep-out removes five more, those of the bump row at y 234.88 um east of the
notch's west edge, 0.02 um below its south edge. No column loses a site, because the nearest column west of the
notch is 42.44 um from it. Each bump has a supply pin on each of its four M9 straps, as long as the pad, so
that sign-off feeds each rail at its bump sites.

IR-drop budget
~~~~~~~~~~~~~~

Static drop is proportional to current, so the limit of 3% at 1.25 times peak-workload power is

    3% / 1.25 = 2.4% at the workload's own power

which is what sign-off measures. The drops of the two levels add, so we share the 2.4% between them: 0.6%
inside an engine, from its M6 pins to the cells, and 1.8% at the top, from the bumps to the engines' M6 pins.
At 0.63 V these are 3.8 mV and 11.3 mV. The top takes the larger share because it carries the whole block's
current over longer paths and the bump row beside the notch loses five sites, while an engine draws less than
an eighth of it from M6 straps 4.32 um apart. Sign-off reads the drop at 0.7 V, where the shares are 4.2 mV
and 12.6 mV. The engine of commit 0bb93b5 met its share at 0.553% in its sign-off run of 2026-12-25 04:28. The
engine of af0abf1 read 0.607% (VDD) and 0.665% (VSS) in its sign-off run of 20:33 (see Grid), and the engine
with the row-end pairs has not had a sign-off drop run. These engine figures are estimates, since they rest on
the specified memory power and on the memories' typical-only views. The top's drop has not been analysed yet.

Special cases
-------------

A message end that arrives late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flow receives "ab" without TLAST, and the byte fetch copies both bytes into the flow's slot with clear end
marks. Before their step is taken, a TLAST beat with no valid byte arrives. A mark written only beside the
byte buffer would never be read again, and the next message would start from a mid-message state. The writer
therefore holds a late end back while a fetch for the flow is in flight, so the flow's last byte is in exactly
one of three places, and the end goes there:

* If the byte is still in the buffer, its end mark is set.
* If it is staged in the slot, the slot sets the staged byte's mark.
* If it is already labeled, the slot starts its next step at a message start.

A flow that is not in a slot gets a pending end in the flow table, which the next load merges into the
flow's first-step flag. The flag is kept apart from the context store, so an unload cannot overwrite it. A
slot whose flow has a late end waiting at the head of the input queue stays loaded until the end has reached
it.

A leftover byte in a disabled engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flow receives a 15-byte beat without TLAST, and software then disables the engine to load new tables.
Seven steps consume 14 bytes, and the last byte forms no complete step. No second byte and no end can arrive,
because the hub drops beats for a disabled engine. The draining engine waits until it holds no beat, no flow
is loaded and no flow has a complete step, and then discards the remaining bytes and reports idle, so the
reload can go ahead. The next message of that flow starts afresh when the engine is enabled again.

Busy flows and waiting flows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four flows with long messages can keep their regions from ever running empty, and a slot is otherwise
unloaded only when its flow has no complete step. A fifth flow with a short message would then wait for as
long as the four streams last. With the 64-turn rule, a stepping slot gives way once a standby slot of its
port holds a flow with work, waiting flows are loaded in round-robin order of their contexts, and a freed phase
goes to the standby slot loaded first, so every flow with a complete step is served within a bounded time.

APB reset alone
~~~~~~~~~~~~~~~

`presetn` can fall close to the `pclk` edge that raises a write request. If the reset cleared the APB flops
directly, they would clear at slightly different times around that edge, and the request could go out with a
cleared address or data. Every synchronous reset uses the timed output of its synchronizer, so the whole
front end clears on one clock edge. The address and data are not reset at all. They are set up a cycle
before the request rises and held until the next access, and the core captures them only on the synchronized
request. The core side completes an access that it has already taken, and the front end discards the
response. The front end's synchronizers of the acknowledge and the core's ready flag are not cleared by
`presetn`, so an access in the first cycle after an APB reset neither fails nor takes a stale acknowledge.

Changing a tag's rule group
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tag 8 maps to engine 0, context 1 and group 0. Its message ends, and software remaps the idle tag to group 2.
The group travels with every beat (`in_group`) into the flow table, every step of a message takes the group
of the beat that carried its first byte, and the first step of every message starts from the start-state
register of that group. Beats of the tag may still arrive while the write is in progress: say a 10-byte
message of tag 8 is accepted under group 0 and a 5-byte message behind it under group 2, both buffered
together. Every step of the first message takes group 0 and every step of the second group 2. The next message of tag 8 is therefore
matched against group 2 from the start, while the engine stays enabled. The same holds after an enable, when
every flow starts a new message.

Default hops in runs
~~~~~~~~~~~~~~~~~~~~

Steps may average one hop while the hops come in runs. The example in Throughput gives 0.81 steps per cycle
for a loop without the cached-hop compare. The built loop resolves cached hops, and a second hop from a
cached target to the group's start state, without a turn. The testbench runs this traffic and prints its
rate as a figure of its own (see Verification).

Verification
------------

The reference model is written from this specification and *Jedburgh-REX interface*. For given tables and
traffic it gives every match record, in order for each flow, and every counter value. The self-checking
testbench (`rex_cluster_tb`) drives the block at its ports and checks every record against the model. Each
run ends by draining and then compares every counter of every engine that it used, UNMAPPED_DROPS and STATUS.
The engine is tested where it stands, inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does
     - result, RTL at FLOWS = 16
   * - workload
     - every flow of every engine busy, one hop a step, a match every eighth step, `m_axis_tready` high,
       and the activity window for power; fails below 0.85 steps or 13.6 bytes per cycle
     - pass, 0.979 steps and 15.76 bytes per cycle
   * - seven_flows
     - as the workload with seven flows per engine, then a drain, an enable during the drain and mixed
       beats on every engine
     - pass, 0.972 steps and 15.66 bytes per cycle
   * - crowded
     - one engine, every hop target in bank 0, more targets than the cache holds
     - pass, 0.998 steps per cycle
   * - hop_runs
     - 100 steps without a hop, then two-hop steps, on every flow of two engines, and the default-target
       cache cases (hops back to a cached START, stale entries after a re-enable); then the same on five
       committed table seeds (tests/cases/hop_runs), two of which (19 and 52) put the state after START in
       START's bank; fails below 0.85 on any of them
     - pass, 0.988 steps per cycle; 0.986 to 0.991 on the five seeds
   * - fairness
     - step interval of one flow alone, two short messages against ten endless streams, bank collisions
     - pass, worst interval 6 cycles
   * - messages
     - TKEEP patterns, odd and even lengths, late message ends (also on eight stalled flows), messages queued
       in one region, round-robin loading of waiting flows, dense matches, a third hop, unmapped tags and
       their counter cleared, group changes
     - pass
   * - reload
     - registers and errors, a reload of one engine during traffic, a disable in mid-message
     - pass
   * - stalls
     - back-pressure on `m_axis`, a credit stall behind one engine, back-to-back beats, steering entries
       read back while waiting
     - pass
   * - resets
     - each reset alone and both, at 100 ns, in every `pclk` cycle of a register transfer, in mid-traffic
     - pass
   * - spine
     - short beats in turn to engines 4, 7 (two registers from the hub) and 5 (one register), their enables
       toggled 18 times with each change's cycle checked on all three, a table write and read-back right
       after each change, and core resets 0 to 6 cycles after a beat for engine 4
     - pass
   * - random
     - random tables, groups, traffic and back-pressure, two seeds, with hop runs on new table seeds
     - pass, 0.983 and 0.987 steps per cycle in the hop runs
   * - apb_timing
     - the length of register and steering accesses, of the first access after eight APB resets (setup
       cycle the first after `presetn` rises, or the one in which it rises) and of accesses refused in a
       core reset, against Latencies
     - pass, 7, 8, 9 and 3 `pclk`
   * - idle_records
     - every engine disabled with twelve records held back by `m_axis_tready`, STATUS read until they leave
     - pass
   * - give_way
     - ten endless streams on every engine, two engines at a time, every step reporting; no flow may step
       more than 64 times in a row and the two labels in its queue. Then engines 0 and 4 with two uncached
       hops a step (three turns of the loop), where some flow must step 22 times in a row and none more than
       23 and its two labels while the streams are fed
     - pass, longest turn 66 steps, and 24 with two hops a step
   * - group_queued
     - a steering write from group 0 to group 2 while eight stalled flows hold every slot, with a message
       accepted at the write's setup phase and one after its `apb_pready`, on every context once
     - pass, 16 of 16 changes met bytes of the old group
   * - end_marks
     - messages that end at byte 0 of every region word while the next message's bytes are written beside
       the mark, on every context of every engine
     - pass

The `stalls` run found a fault in the first engine RTL. Under back-pressure the match FIFO count reached 17,
because the room flag let steps issue while only six entries were free, and a record was overwritten before it
was sent. With eight entries kept free the run passes at seeds 1 to 5.

In the workload and the seven-flow run the ingress, not the engines, sets the rate. One 16-byte beat a cycle
for eight engines feeds each engine two bytes, or one step, a cycle, and the engines take 0.97 of that. The
crowded run, which feeds one engine at full rate, shows that the engine itself reaches 0.998 even with every
hop target in one bank.

Sign-off's mutant check catches 26 of 30 mutants over all modules at both levels, and 19 of 20 (engine) and
15 of 20 (top) in control logic. Coverage is 99.7% of lines and 99.6% of branches in the engine and 99.7% and
99.1% at the top (CI at commit 5056e94). The surviving mutants change only scan or test-mode logic, the APB request fields that a
master holds anyway, an always-valid START cache entry, or timing by a few cycles, and two in the engine's
context store and in-flight flag had no effect that we could find. The uncovered lines are the enable check
of an idle, disabled engine (unreachable, because the enable travels with the beats), the clock mux's test
branch, an APB acknowledge still high at the next access (impossible with these clock ratios) and the high
half of a counter, which needs 65,536 events.

Sixteen mutants survived CI at commit 393da9b. Five of them now fail a run of their own, and we found no
port at which the other eleven can be seen. We applied each one by hand to a copy of the RTL and ran the
bench on it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - outcome
   * - an engine's idle flag without the match FIFO's empty term
     - `idle_records` fails: STATUS shows the engine idle while twelve of its records are held
   * - the APB reset synchronizer's first flop stuck at 1
     - `apb_timing` fails: the first access after an APB reset takes 7 `pclk` instead of 8
   * - bit 5 of a slot's turn count held at 0, so the count never reaches 64
     - `give_way` fails: a flow steps 67 times in a row while other flows wait
   * - an end-mark row that writes byte 0 on every write to the row
     - `end_marks` fails: a message ending at byte 0 of that word runs on into the next one
   * - one flow's count of bytes ahead of a group change that no longer counts down
     - `group_queued` fails: the message after the change takes the old group
   * - the valid flag of the group-3 start entry in the cache stuck at 1, or the tag hit of that entry
       ignoring its valid and stable flags
     - no effect. The entry is filled at every enable before any step can issue, and steps issue only after
       the fill, so the flags are set whenever a compare reads them.
   * - the read-cycle term of a slot's in-flight flag removed (either of its two factors)
     - no effect. A slot is unloaded only when it is ready in two cycles in a row, and every read cycle is
       followed by the compare cycle of the same step, whose term holds the slot.
   * - the context store written in every cycle
     - no effect. The store's registers hold the word of the last slot chosen to leave, so the extra writes
       repeat what the store already holds, or write the word of a flow that is still in its slot and is
       written again when it leaves.
   * - the drain's discard without its drain-mode term
     - no effect. The only other cycle in which it can fire is the first after a drain ends, when the flow
       table is already empty and no write, late end or label can reach it.
   * - the APB request fields loaded in every `pclk` cycle instead of once per access
     - no effect while the master keeps PADDR, PWRITE and PWDATA stable through the transfer, as APB
       requires. The core takes the fields within three `clk` cycles of the request, and the request can
       only rise one `pclk` edge after a reset lets the master move them, when the fields still hold the
       access's values.
   * - the test enable of one end-mark row's clock gate ignored
     - no effect while `scan_en` is low. The RTL has no scan chain, so the scan simulation of the stitched
       netlist is where this shows.
   * - writes held while the engine fills its cache after an enable (two forms), and the writer putting a
       beat aside for another flow's whenever one waits
     - timing only. The first beats after an enable are written up to seven cycles later, and the writer
       interleaves the chunks of different flows' beats, with each flow's bytes still in order. The
       interface sets no bound that these delays break.

Two things are not visible at the ports. The seven-cycle step interval is checked per flow on the engines'
issue events by a monitor (tb/rex_step_monitor.sv), and the steering false path by a probe that fails if the
decision registers load in a cycle whose lookup takes `steer_index`. Both reach into the design, so they run
only in `tb/run_bench.sh` builds (the define `REX_BENCH_PROBES`), not in sign-off's bench, and CI runs those
builds as a step of its own. The worst interval in any run is 6 cycles. The monitor counts a flow as held
only while its next byte is in its slot, not while it still waits in the byte buffer. Two records finishing in one cycle are exercised but not seen as such. Scan is tied
off in every run.

Sizes so far
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - item
     - estimate
     - built, FLOWS = 16
   * - engine cells at synthesis
     - 26,000
     - 39,089 (RTL of af0abf1); 38,554 (6,924 flops, 301 clock gates) before
   * - engine cells routed
     - 
     - 46,621, of which about 5,900 hold buffers
   * - top cells, engines as black boxes
     - 17,000
     - 33,773 at synthesis (10,149 flops), 46,939 after the clock tree (2026-12-25 12:18)
   * - engine die
     - 104 x 182 um
     - 120.96 x 211.68 um
   * - engine utilization
     - 53%
     - 53.4% routed, fill left out
   * - engine setup and hold, SS and FF, extracted
     - 0 at sign-off
     - +8.8 ps and -6.8 ps (9 endpoints) before the ECO
   * - top outline
     - 615 x 410 um
     - 704.70 x 469.80 um, notch 234.90 x 234.90 um
   * - top setup WNS after the clock tree, SS
     - 0 at sign-off
     - -83.0 ps (`m_axis_tready`, 2026-12-25 12:18)

The engine figures are from its route and first sign-off run of 2026-12-24 (runs/engine-routed.rst), the top's
from its clock tree of the same day (runs/cluster-routing.rst), at the slow corner with 5% OCV, the macros' 10%
derate and 30 ps uncertainty. Most of the growth after synthesis is hold buffers: nearly every scan link takes
one, because the SI hold check of SDFH stays active in functional mode and the fast corner's clock-to-QN is
shorter than the hold time, the uncertainty and the OCV together. The top's flops are mostly the steering table
(3,072), the counters (2,145) and the merger's buffers. Both levels are well above the first cell estimates.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 909d8f5. A later change needs a reason from a report, a review or a failing test.
The top's first runs gave two (runs/cluster-routing.rst), both now made: the
merger's output skid loads its data independently of `m_axis_tready`, as the ingress skid does (both skids are
now built with a write and a read pointer), and the engines' read data is combined along each row of engines
by a chain of registers rather than carried to the spine stage on 512 wires.
