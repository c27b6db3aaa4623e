Jedburgh-REX interface
======================

Jedburgh-REX takes byte streams on a 128-bit AXI4-Stream, steers each beat by its flow tag to one of eight
regex engines, and returns the engines' match records on a 64-bit AXI4-Stream. Software loads the rule tables
and reads the counters over APB. This document gives what is seen at the ports and registers of both levels,
`rex_cluster` (the block) and `rex_engine` (the hardened partition, eight instances), fully enough to verify
from. Sizes that depend on the number of flows per engine are given for FLOWS = 16, the built value (the specification gives the reason for that choice).

Block ports
-----------

All core-domain ports are timed to `clk`, the APB ports to `pclk`. Every port is registered next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - clk
     - in
     - 1
     - core clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - pclk
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to `clk`
   * - presetn
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - s_axis_tvalid
     - in
     - 1
     - ingress beat valid
   * - s_axis_tready
     - out
     - 1
     - ingress ready, driven from a flop
   * - s_axis_tdata
     - in
     - 128
     - ingress bytes, lane i in bits 8i+7:8i, lane 0 first in the stream
   * - s_axis_tkeep
     - in
     - 16
     - lane i holds a valid byte when bit i is set; any pattern, zero included
   * - s_axis_tlast
     - in
     - 1
     - the beat ends the flow's current message
   * - s_axis_tuser
     - in
     - 8
     - flow tag
   * - m_axis_tvalid
     - out
     - 1
     - match record valid
   * - m_axis_tready
     - in
     - 1
     - match record ready
   * - m_axis_tdata
     - out
     - 64
     - match record (see Match records)
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - APB control
   * - apb_paddr
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - apb_pwdata
     - in
     - 32
     - write data
   * - apb_prdata
     - out
     - 32
     - read data, valid in the cycle with `apb_pready` high
   * - apb_pready
     - out
     - 1
     - transfer done
   * - apb_pslverr
     - out
     - 1
     - transfer error, valid with `apb_pready`
   * - test_clk
     - in
     - 1
     - scan shift clock, 100 MHz
   * - test_mode
     - in
     - 1
     - selects `test_clk` for both clock domains and holds both reset synchronizers inactive; 0 in functional use
   * - scan_en
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - scan_in
     - in
     - 16
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - scan chain outputs

Ingress
-------

A beat is transferred when `s_axis_tvalid` and `s_axis_tready` are both high at a rising edge of `clk`. The
valid bytes of a beat (the lanes whose TKEEP bit is set) are taken in lane order, so a beat carries 0 to 16
bytes. The tag in TUSER selects an entry of the steering table (see Registers), which names the engine, the
flow's context in that engine and the flow's rule group.

A beat is dropped at the hub, after it has been accepted, in these cases. The first row that applies decides
where the beat is counted, so an empty beat for an unmapped tag counts in UNMAPPED_DROPS.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - counted in
   * - the tag's steering entry is not mapped
     - UNMAPPED_DROPS
   * - the target engine is disabled (CONTROL bit clear)
     - DROPS of that engine
   * - no valid byte and TLAST low
     - not counted; such a beat carries nothing

Every other beat is delivered to its engine and counted in that engine's BEATS counter, and in its MESSAGES
counter when TLAST is set. A beat whose engine has no free input credit waits at the hub, and `s_axis_tready`
falls once the two-entry skid register behind the port is full, so back-pressure from one engine holds the
whole ingress. A beat for a disabled engine or an unmapped tag never waits. Beats are delivered to each engine
in the order in which they were accepted.

The bytes of one tag form that flow's byte stream, cut into messages by TLAST. A TLAST beat with no valid byte
ends the message that is in progress, if any.

Matching
--------

Each flow runs the DFA of its rule group over its messages, two bytes a step. The tables are described in
Engine tables. For one step from state S with bytes b0 and b1 of rule group g:

1. The classes are `c0 = MAP_FIRST[b0].lane[g] & 63` and `c1 = MAP_SECOND[b1].lane[g] & 63`. On the last step of a
   message of odd length, which has only b0, `c1` is the pad class 63. The label is `L = {c0, c1}` (c0 in bits
   11:6).
2. The word W of state S is read from bank `S[2:0]` at index `S[10:3]`.
3. If W's label A equals L, the step takes transition A. Otherwise, if label B equals L, it takes transition B.
   Transition A wins when both labels equal L.
4. Otherwise, if W has a default (bit 61) and fewer than two default hops were made in this step, the step makes
   a default hop: S becomes W's default pointer, and the step goes on at 2 with the same label.
5. Otherwise the step ends without a transition, and the next state is the group's start state START[g]. When
   this happens after two hops and the second hop's word still has a default, a third hop would be needed, and
   the step counts one table error.

A step that takes a transition with a non-zero match mask produces one match record. The flow's state becomes
the transition's next state, or START[g] when no transition was taken. After the last step of a message (the
step that consumes the message's last byte, or its pad step), the flow's next step starts from START[g], whatever
state the transition gave. Every step of a message takes the group of the beat that carried its first byte, and
the first step of every message starts from START[g] of that group, so the group of a flow can be changed between
its messages (see Steering table).

A message's bytes are consumed in order, two per step. A step is taken only when both its bytes are buffered,
or when its one byte is the last byte of its message. A flow whose message continues but holds only one byte
waits for the next beat.

Default hops read the same banks as steps, and change no state other than the step's own result. Tables are
constant while an engine is enabled. No reset initializes the bank and map words: an entry that has never been
written since power-up reads an undefined value, so software writes every entry that a flow can reach, or that it
reads back, before it enables the engine.

Match records
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:61
     - engine
   * - 60:55
     - context of the flow in that engine
   * - 54:53
     - rule group of the step
   * - 52:42
     - next state of the matching transition
   * - 41:40
     - match mask of the transition (bit 0: a match ends at the step's first byte; bit 1: at its second byte)
   * - 39:32
     - first byte of the step
   * - 31:24
     - second byte of the step, 0 on a pad step
   * - 23:0
     - bytes of the message consumed up to the end of this step, modulo 2^24

Records of one flow leave in the order of its steps. Records of different flows of one engine, and of
different engines, may leave in any order, and the merger takes one record a cycle from the engines in
round-robin order. When two steps of one engine produce records in the same cycle, both are kept, and their
order is free. No record is ever dropped, because a full match path stalls the engine's steps. While
`m_axis_tready` is low, a presented record stays unchanged until it is taken.

Throughput
----------

An engine takes at least 0.85 steps per cycle while seven or more of its flows hold data and steps average at
most one default hop, with `m_axis_tready` high and records within what the merger takes: one a cycle for the
block, 0.8 a cycle from one engine of the south row (engines 0 to 4) and 0.67 from one of the north row (engines
5 to 7). The block then takes at least 13.6 bytes per cycle. These rates are required for any order of beats among
the busy flows and among the engines. With FLOWS = 16 and each beat for a random one of the busy tags, the
built block meets them on one engine with seven tags with one uncached hop a step (0.972 to 0.998 steps per
cycle on twenty draws of tables and beat order). It does not yet meet them on every draw of hops in runs of 100
steps with two hops each, an open item of sign-off: on one fixed table, engine and seven contexts, 119 of 120
draws of beat order read 0.85 or more (0.863 to 0.907 on the first 28, the lowest of all 0.848), and with the
table's 64 state numbers, the engine and its contexts drawn as well, 98 of 120 (the lowest 0.832). Nor does it meet them with
every engine enabled and beats for a random one of all the tags. Three of the bench's four draws with 7 to 9
tags on each engine give 13.786 to 14.351 bytes per cycle, and one gives 12.888. That draw puts 9 of its 61 tags
on each of two engines, and an engine takes at most two bytes a cycle, so the draw bounds the block at 13.56
bytes per cycle. On the RTL before the present slot scheduling, two of sixteen further draws with 7 to 10 tags
on every engine gave 13.515 and 13.557, and those draws have not been repeated.

After a flow's step is issued, its next step issues within seven cycles, unless a bank read of that step lost
to the other read port. A flow that has taken 64 turns of its read port in a row (a step, and each default hop
read from a bank, take a turn each) gives its place once another flow loaded on the same read port holds a
complete step and waits for it. Flows waiting for a slot are loaded in round-robin order of their contexts,
and flows waiting on a read port step in the order in which they were loaded. With FLOWS = 16, `m_axis_tready` high and records within
the merger's rates, a flow that holds a complete step therefore issues it within 2,400 cycles, however busy the
other flows of its engine are, as long as the engine's steps keep the seven-cycle interval.

Registers
---------

Registers are 32 bits wide, at word-aligned byte addresses. Every access takes several `pclk` cycles, because the
registers live in the core domain and each access crosses to it and back. A reserved field reads 0 and ignores
writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - address
     - name
     - access
     - function
   * - 0x000
     - ID
     - RO
     - 0x52455801
   * - 0x004
     - CONTROL
     - RW
     - bits 7:0: engine enables, reset 0
   * - 0x008
     - STATUS
     - RO
     - bits 7:0: engine e is disabled and idle (bit e); bits 15:8: CONTROL bits 7:0
   * - 0x00C
     - FLOWS
     - RO
     - contexts per engine (FLOWS, 16)
   * - 0x010
     - TABLE_ADDR
     - RW
     - bits 18:16 engine, bits 11:8 table, bits 7:0 index (see Engine tables); reset 0
   * - 0x014
     - TABLE_WDATA_LO
     - RW
     - bits 31:0 of the word to write; reset 0
   * - 0x018
     - TABLE_WDATA_HI
     - RW
     - bits 63:32 of the word to write; reset 0
   * - 0x01C
     - TABLE_WRITE
     - WO
     - any write stores {TABLE_WDATA_HI, TABLE_WDATA_LO} (narrowed to the table's width) at TABLE_ADDR; reads 0
   * - 0x020
     - TABLE_RDATA_LO
     - RO
     - a read fetches the word at TABLE_ADDR, returns its bits 31:0 and latches bits 63:32 into TABLE_RDATA_HI
   * - 0x024
     - TABLE_RDATA_HI
     - RO
     - bits 63:32 of the last word fetched by TABLE_RDATA_LO; reset 0
   * - 0x040
     - UNMAPPED_DROPS
     - RW
     - beats dropped for an unmapped tag; a write clears it
   * - 0x100 + 0x20 × e + 4 × k
     - COUNTER[e][k]
     - RW
     - counter k of engine e (table below); a write clears it
   * - 0x400 + 4t
     - STEER[t]
     - RW
     - steering entry of tag t: bit 31 mapped, bits 18:16 engine, bits 13:8 context, bits 1:0 group

Every other address completes with PSLVERR and reads 0. A write to an RO register is ignored and completes
without error.

The counters are 32 bits wide, count up from 0 after the core reset, and wrap. A counter that counts and is
cleared in the same cycle reads the count of that cycle alone afterwards.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - k
     - name
     - counts
   * - 0
     - BEATS
     - beats delivered to the engine
   * - 1
     - DROPS
     - beats dropped because the engine was disabled
   * - 2
     - BYTES
     - bytes consumed by steps (two per step, one per pad step)
   * - 3
     - STEPS
     - steps taken
   * - 4
     - HOPS
     - default hops made
   * - 5
     - MATCHES
     - match records produced
   * - 6
     - ERRORS
     - table errors (a third hop needed)
   * - 7
     - MESSAGES
     - beats with TLAST delivered to the engine

Steering table
~~~~~~~~~~~~~~

After the core reset, tag t maps to engine t[2:0], context t[7:3] and group 0 when t[7:3] is below FLOWS, and
every other tag is unmapped and its entry reads 0. An entry can be written at any time. Software changes a tag's
entry only while its flow is idle when the write starts (every message of the tag has ended and been consumed, as
the engine's BYTES counter shows), and never maps two tags to one context. Beats of the tag may arrive during the
write. A beat accepted before the `pclk` edge that raises the write's `apb_pready` may use the old or the new
entry, and every beat accepted after that edge uses the new one. A message that begins in a beat under the old
entry is matched wholly under it, even when its later beats take the new one. If software changes an entry
while its flow is not idle, every step still takes the group of one of the tag's beats, but a message may take
a later group than its first beat's. An entry whose context is not below FLOWS is taken as unmapped.

Engine tables
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - table
     - name
     - index
     - word
   * - 0 to 7
     - BANK[b]
     - 0 to 255
     - 64-bit word of state {index, b}: bits 11:0 label A, 22:12 next A, 24:23 mask A, 36:25 label B,
       47:37 next B, 49:48 mask B, 60:50 default pointer, 61 has default, 63:62 ignored
   * - 8
     - MAP_FIRST
     - byte value
     - 32 bits: lane g (bits 8g+7:8g) gives the class of the step's first byte in group g, in bits 5:0
   * - 9
     - MAP_SECOND
     - byte value
     - as MAP_FIRST, for the step's second byte
   * - 10
     - START
     - 0 to 3
     - bits 10:0: start state of group `index`; reset 0

A table access (TABLE_WRITE, or a read of TABLE_RDATA_LO) is carried out only while the addressed engine is
disabled and idle (STATUS bit e set). Otherwise it completes with PSLVERR and changes nothing, and a read
returns 0. A table number above 10, or an index above 3 for START, also completes with PSLVERR. Bank and map
words keep their contents through every reset, and START is cleared by the core reset. Class bits 7:6 of a map
lane are ignored.

The rates given under Throughput rest on two properties of the tables, which the rule compiler sets and the
engine does not check. The first is the length of default chains. The rule compiler caps them at two hops,
and the engine serves a hop to a word in its default-target cache (the words of the four start states and of
the four most recent targets), and a second hop from such a word to the group's start state, without a turn of
its two-cycle loop. Every other hop reads its bank and adds a turn, so a table whose chains need more hops than
the cache serves runs slower. A step whose two hops both read a bank takes six cycles, and four stepping slots then give at most
0.67 such steps a cycle. The measured rates (0.978 steps per cycle in the workload, 0.972 with seven flows and
0.986 to 0.991 in the hop runs on five table seeds, bench at commit af0abf1) come from tables whose chains end
at start states or at targets that the cache holds.

The second is the state numbering, which the architecture leaves to the rule compiler. A state's bank is its
low three bits, so the numbering decides which banks a table reads, and two reads of one bank in the same cycle
collide. The crowded run, with every hop target in bank 0 and more targets than the cache holds, still gives
0.998 steps per cycle, and the table seeds 19 and 52, which put the state after START in START's bank, give
0.986 and 0.991 (0.673 and 0.678 before the cache served the second hop, see the run record *Engine: the second
hop to the start state, and the hop-run seeds*). A table that numbers every state after START into START's bank
is bounded lower. With one hop a step to targets that the cache does not hold, each step reads two words from
that bank, which serves one read a cycle, so the engine takes at most 0.50 steps per cycle, below the 0.85 given
under Throughput. This bound is arithmetic and has not been run, and no fixed mapping of states to banks in the
engine removes it.

Enabling and disabling an engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When its CONTROL bit is cleared, an engine stops taking new beats (the hub drops them), takes every step that
its buffered bytes allow, including the last steps of messages whose end has arrived, and reports their
records. It then discards the bytes that form no complete step, and becomes idle: no flow loaded, no byte
buffered, no record held. Idle is shown in STATUS.

When its CONTROL bit is set, the engine starts with every flow at the start of a message and an empty buffer.
Every beat accepted after the `pclk` edge that raises the write's `apb_pready` follows the new setting.

Conflicts on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two steps of one engine produce records in one cycle
     - both records are kept; their order is free
   * - a table access while the engine is enabled or busy
     - PSLVERR, no effect
   * - a steering write while beats for that tag arrive, the flow idle when the write starts
     - beats accepted before the `pclk` edge that raises `apb_pready` use either entry, and every beat accepted
       after it the new one (Matching gives the group of each step)
   * - a CONTROL write while beats for that engine arrive
     - beats accepted before the `pclk` edge that raises `apb_pready` may be delivered or dropped, and every beat
       accepted after it follows the new setting
   * - CONTROL sets the bit of an engine that is draining
     - the drain still takes every complete step and reports its records, then the engine starts as enabled
   * - a counter write in the cycle in which it counts
     - the counter holds that cycle's count afterwards
   * - an empty TLAST beat while the flow's last bytes are still being stepped
     - the message ends after its last buffered byte, as if TLAST had come with that byte
   * - an APB access while the core domain is in reset
     - PSLVERR, no effect, reads 0
   * - `rst_n` asserted during an access
     - PSLVERR or a normal end. The reset clears what the access wrote to registers, and a table write may or may
       not be done.
   * - `presetn` asserted during an access
     - the access is abandoned; a write already passed to the core domain is done whole or not at all

Clocks and resets
-----------------

`clk` runs the engines, the hub, the merger and the registers. `pclk` runs only the APB front end. The two
domains exchange a four-phase request and acknowledge with held data, and the core reset status. In `shift` mode
(`test_mode` high), `test_clk` clocks both domains.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - reset
     - minimum length
     - effect
   * - rst_n
     - 100 ns
     - clears the core domain: every engine (flows at message start, buffers, match FIFOs and credits empty),
       hub, merger, CONTROL, START, counters and the steering table (back to its reset map). Bank and map words
       are kept. While it is low, `s_axis_tready` and `m_axis_tvalid` are low, and an APB access completes with
       PSLVERR. It ends 3 `clk` cycles after `rst_n` rises; the engines leave reset a few cycles later and only
       then grant input credits.
   * - presetn
     - 100 ns
     - clears the APB front end. While it is low `apb_pready` is low. Core registers, traffic and the matches
       continue unchanged. An access that had passed to the core domain is completed there whole, and its
       result is discarded.
   * - both
     - 100 ns
     - as both above

The minimum length covers the APB side seeing the core reset and withdrawing its request (up to 4 `pclk`
cycles) and the core side seeing that withdrawal. A beat offered in the first cycle after `rst_n` rises is not
taken until `s_axis_tready` rises. An APB access started in the first `pclk` cycle after `presetn` rises
completes with the right data and no error. An APB access that starts within 4 `pclk` cycles after `rst_n` rises
may still complete with PSLVERR, because the APB side sees the end of the core reset through a synchronizer. Later
accesses are carried out normally.

Engine ports
------------

The engine is reset synchronously by `rst_n`, which the top synchronizes and pipelines. Every port is registered
inside the engine next to its pin. CONTEXT_WIDTH is $clog2(FLOWS) (4).

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - width
     - function
   * - clk
     - in
     - 1
     - core clock (`test_clk` in shift mode)
   * - rst_n
     - in
     - 1
     - synchronous reset, active low
   * - in_valid
     - in
     - 1
     - one beat for this engine, sent against a credit
   * - in_context
     - in
     - CONTEXT_WIDTH
     - the beat's context
   * - in_group
     - in
     - 2
     - the beat's rule group
   * - in_count
     - in
     - 5
     - valid bytes, 0 to 16
   * - in_last
     - in
     - 1
     - the beat ends the message
   * - in_data
     - in
     - 128
     - the valid bytes packed from lane 0
   * - in_credit
     - out
     - 1
     - returns one input credit; after reset the engine returns 6 credits, one a cycle
   * - cfg_enable
     - in
     - 1
     - engine enabled
   * - cfg_idle
     - out
     - 1
     - disabled and idle
   * - cfg_request
     - in
     - 1
     - one table access; the top requests only while `cfg_idle` is high
   * - cfg_write
     - in
     - 1
     - write (1) or read (0)
   * - cfg_table
     - in
     - 4
     - table number
   * - cfg_index
     - in
     - 8
     - table index
   * - cfg_write_data
     - in
     - 64
     - word to write
   * - cfg_ack
     - out
     - 1
     - the access is done, one cycle, exactly 5 cycles after `cfg_request`
   * - cfg_read_data
     - out
     - 64
     - read word with `cfg_ack`, 0 in every other cycle (the top ORs the engines' words)
   * - match_valid
     - out
     - 1
     - one record, sent against a credit
   * - match_data
     - out
     - 61
     - the record's bits 60:0
   * - match_credit
     - in
     - 1
     - returns one record credit; the merger returns 4 after reset
   * - evt_bytes
     - out
     - 3
     - bytes consumed this cycle
   * - evt_steps
     - out
     - 2
     - steps taken this cycle
   * - evt_hops
     - out
     - 3
     - default hops of the steps taken this cycle
   * - evt_matches
     - out
     - 2
     - records produced this cycle
   * - evt_errors
     - out
     - 2
     - table errors this cycle
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in
     - in
     - 2
     - scan chain inputs
   * - scan_out
     - out
     - 2
     - scan chain outputs
