Sunshiner-SRS interface
=======================

Sunshiner-SRS talks to three neighbours: the channel estimator on the west edge, the uplink scheduler on the east
edge and the register ring on the north edge. The south edge carries clocks, resets and scan. This page gives every
port and every ring register, and what happens wherever two requests meet on one resource. The arithmetic behind the
results is in the Sunshiner-SRS block specification.

All transfers on the west and east edges are in core_clk, on the rising edge. A *transfer* happens at a rising edge
where both valid and ready are high. The ring ports are in ring_clk.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - clock
     - meaning
   * - core_clk
     - in
     - 
     - Core clock, 1.05 GHz in functional mode.
   * - core_rst_n
     - in
     - async
     - Core reset, active low. Synchronized inside on both edges (see Resets).
   * - ring_clk
     - in
     - 
     - Register ring clock, 250 MHz, asynchronous to core_clk.
   * - ring_rst_n
     - in
     - async
     - Ring reset, active low. Synchronized inside on both edges.
   * - ch_valid
     - in
     - core_clk
     - A beat is offered on ch_data, ch_noise, ch_tag, ch_first and ch_last.
   * - ch_ready
     - out
     - core_clk
     - The block takes the beat at this edge. A register.
   * - ch_data[127:0]
     - in
     - core_clk
     - Four transmit-port estimates of one receive port. Slot t (0 to 3) is ch_data[32t+31:32t], with I in the low
       16 bits and Q in the high 16 bits, both two's complement.
   * - ch_noise[15:0]
     - in
     - core_clk
     - Noise variance of the beat's resource and group, unsigned, in units of one LSB of the covariance store. Read
       only on the beat of receive port 0.
   * - ch_tag[7:0]
     - in
     - core_clk
     - The UE's tag. Read on the beat with ch_first.
   * - ch_first
     - in
     - core_clk
     - First beat of a UE.
   * - ch_last
     - in
     - core_clk
     - Last beat of a UE.
   * - sch_req_valid
     - in
     - core_clk
     - A request is offered on the sch_req_* fields.
   * - sch_req_ready
     - out
     - core_clk
     - The block takes the request at this edge. A register.
   * - sch_req_op
     - in
     - core_clk
     - 0: search. 1: rank override.
   * - sch_req_tag[7:0]
     - in
     - core_clk
     - UE tag of the request.
   * - sch_req_num_res[1:0]
     - in
     - core_clk
     - Number of SRS resources minus one (search).
   * - sch_req_four_port[3:0]
     - in
     - core_clk
     - Bit r set: resource r has four ports, else two (search).
   * - sch_req_max_rank[1:0]
     - in
     - core_clk
     - Highest rank allowed, minus one (search). Two-port resources stop at rank 2, and from release 1.1 no search
       goes above the carrier's RANK_LIMIT (CONFIG[10:9]) either.
   * - sch_req_coherence[1:0]
     - in
     - core_clk
     - UE coherence class: 0 non-coherent, 1 partially coherent, 2 fully coherent, 3 reserved (search).
   * - sch_req_subset[1:0]
     - in
     - core_clk
     - Codebook subset: 0 nonCoherent, 1 partialAndNonCoherent, 2 fullyAndPartialAndNonCoherent, 3 reserved (search).
   * - sch_req_rank[1:0]
     - in
     - core_clk
     - Rank of a rank override, minus one.
   * - sch_rsp_valid
     - out
     - core_clk
     - A response is on the sch_rsp_* fields for this one cycle. There is no backpressure.
   * - sch_rsp_tag[7:0]
     - out
     - core_clk
     - Tag of the request answered.
   * - sch_rsp_status[1:0]
     - out
     - core_clk
     - 0 ok, 1 no candidate, 2 error.
   * - sch_rsp_sri[1:0]
     - out
     - core_clk
     - Selected SRS resource. Zero unless the status is ok.
   * - sch_rsp_tpmi[4:0]
     - out
     - core_clk
     - Selected TPMI. Zero unless the status is ok.
   * - sch_rsp_rank[1:0]
     - out
     - core_clk
     - Selected rank minus one. Zero unless the status is ok.
   * - sch_rsp_capacity[19:0]
     - out
     - core_clk
     - Capacity of the selection in units of 2^-9 bit/s/Hz, summed over layers and groups. Zero unless ok.
   * - ring_id[5:0]
     - in
     - static
     - Node ID strap. Must not change while ring_rst_n is high.
   * - ring_in_valid
     - in
     - ring_clk
     - A packet is on ring_in_data.
   * - ring_in_data[47:0]
     - in
     - ring_clk
     - Packet from the previous node.
   * - ring_out_valid
     - out
     - ring_clk
     - A packet is on ring_out_data. A register.
   * - ring_out_data[47:0]
     - out
     - ring_clk
     - Packet to the next node. A register.
   * - test_mode
     - in
     - static
     - 1 in scan test. Bypasses the reset synchronizers and turns the SRAM chip enables off. 0 in operation.
   * - scan_en
     - in
     - core_clk
     - Scan shift enable, also the test enable of every clock gate. 0 in operation.
   * - scan_in[23:0]
     - in
     - core_clk
     - Scan chain inputs. Tied low by the SoC in operation.
   * - scan_out[23:0]
     - out
     - core_clk
     - Scan chain outputs, ANDed with scan_en, so 0 in operation.

Channel ingest (west)
---------------------

A UE is a sequence of beats from ch_first to ch_last. Beats come in the order resource 0 to N-1, group 0 to 7,
receive port 0 to 31, so beat b carries resource b[9:8], group b[7:5] and receive port b[4:0], and a UE of N
resources has 256N beats. Resource 0 is the reference. A two-port resource carries zeros in slots 2 and 3.

* The UE is *complete* when ch_last is taken on beat 255, 511, 767 or 1023. Its resource count is then known.
* A UE whose ch_last falls on any other beat, or whose 1,024th beat has no ch_last, is dropped whole, on that beat. The
  framing error counter counts it. Beats that follow, up to the next ch_first, are taken and discarded without being
  counted, a ch_last among them included.
* A beat with ch_first while a UE is in progress drops that UE (framing error) and starts a new one with this beat.
* ch_first and ch_last on one beat is a one-beat UE, which is dropped.
* After a core reset, and after a complete UE, beats are taken and discarded until the next ch_first. Such beats
  are not counted as framing errors.
* ch_ready is low in the cycle after every taken beat with ch_last. After a complete UE it stays low until the
  alignment and covariance pass has read the whole UE, otherwise it is high again in the next cycle. A drop by
  ch_first or by the 1,024th beat leaves it high. ch_ready is low while the core is in reset.

The estimator may hold ch_valid high across UEs: the beat after ch_last is not taken until ch_ready rises again.

Scheduler port (east)
---------------------

Every sch_req_* input goes straight into a flop, and every sch_rsp_* output and sch_req_ready come straight from a
flop. A request taken at a rising edge enters a two-entry queue one cycle later. sch_req_ready is high only while the
queue and the input register could hold two more requests, so a request taken at the last edge at which it is high
always has room. Requests are served in the order taken.

**Search.** A search takes the oldest complete UE that no search has taken. Tags count up modulo 256. Let
d = (sch_req_tag - UE tag) mod 256.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - coherence or subset code 3
     - Answered *error* at once. No UE is taken.
   * - no complete UE yet
     - The request waits at the head of the queue.
   * - d = 0 and sch_req_num_res + 1 equals the UE's resource count
     - The search runs and is answered *ok*.
   * - d = 0 and the resource counts differ
     - Answered *error*. The UE is dropped (pairing error counter, and the request error counter for the response).
   * - d in 1 to 127 (the UE is older than the request)
     - The UE is dropped (pairing error counter). The request stays at the head and is paired with the next UE.
   * - d in 128 to 255 (the request is older than the UE)
     - Answered *error*. The UE is kept for a later request.

The first row that applies gives the outcome.

A search evaluates every allowed job (resource, rank, TPMI) on all 8 groups and answers with the job of the highest
capacity. A job is allowed when its rank minus one is at most both sch_req_max_rank and the RANK_LIMIT that the core
holds (new in release 1.1; section Register ring), its resource exists, a two-port resource's rank is at most 2, and
its class is within both the coherence and the subset. A capacity replaces the best only if it is strictly greater,
and jobs are taken in the order resource, rank, TPMI, so a tie keeps the earlier job. Every legal request allows at
least the non-coherent rank-1 precoders, so a search always has a candidate.

**Rank override.** An override scans the capacities that the last completed search stored, for the best SRI and TPMI at
rank sch_req_rank + 1, with the same tie rule.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - no search has completed since core reset
     - *error*
   * - sch_req_tag differs from the tag of the last completed search
     - *error*
   * - sch_req_rank above the RANK_LIMIT that the core holds when it evaluates the override (new in release 1.1)
     - *no candidate*, whatever the stored words of that rank hold
   * - no valid capacity at that rank
     - *no candidate*
   * - otherwise
     - *ok* with the best SRI, TPMI, rank and capacity at that rank

The first row that applies gives the outcome.

An override that follows a search in the queue waits for that search to complete, so it always sees the capacities of
the searches taken before it. A search answered *error* writes no capacities and leaves the last completed search as it
was.

Register ring (north)
---------------------

A packet is 48 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:46
     - command: 0 read request, 1 write request, 2 read response, 3 write acknowledge
   * - 45:40
     - node ID
   * - 39:32
     - register address
   * - 31:0
     - data

The node registers every packet and sends it on one ring_clk cycle later. A request whose node ID equals ring_id is
answered in place: a read request leaves as a read response with the register's value, and a write request is
carried out and leaves as a write acknowledge carrying the request's data field unchanged. Every other packet,
including responses and acknowledges that carry this node's ID, is passed on unchanged. A read of an address not
listed reads 0, and a write to it or to a read-only register changes nothing and is still acknowledged. Packets that
reach the node from the fourth ring_clk edge after ring_rst_n falls to the third edge after it rises, one edge later
where a synchronizer flop resolves late, are dropped, and ring_out_valid is 0 for them.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - register
     - access
     - contents
   * - 0x00
     - CAPABILITY
     - RO
     - [3:0] LANES (the number of candidate lanes). Other bits 0.
   * - 0x01
     - CONFIG
     - RW
     - [3:0] KP, the loop's phase gain shift, default 2. [7:4] KI, the slope gain shift, default 5. [8] ALIGN_EN,
       default 1. [10:9] RANK_LIMIT (new in release 1.1): the highest rank that a search may choose, as rank - 1,
       default 3. Other bits read 0, so after a ring reset CONFIG reads 0x752 (0x152 in release 1.0, which has no
       RANK_LIMIT).
   * - 0x02
     - STATUS
     - RO
     - [0] CORE_IN_RESET. [1] COV_COMPLETE: the oldest complete UE that no search has taken has all its covariances
       written. [2] SEARCH_BUSY: a search paired with its UE, or an override, is being evaluated. A search waiting
       for its UE reads 0. [3] CAP_VALID: a search has completed since core reset.
   * - 0x03
     - UE_COUNT
     - RO
     - [15:0] complete UEs since core reset, wrapping.
   * - 0x04
     - ERROR_COUNT
     - RO
     - [7:0] framing errors, [15:8] pairing errors, [23:16] request errors (responses with status error). Each
       counter saturates at 255.
   * - 0x05
     - RESPONSE_COUNT
     - RO
     - [15:0] responses sent since core reset, wrapping.
   * - 0x08 + r
     - ALIGN_R0 to ALIGN_R3
     - RO
     - [15:0] final loop phase, [31:16] final loop slope of resource r in the last completed pass. Resource 0 reads 0.

Registers 0x02 to 0x0B are a snapshot of core_clk state. The ring refreshes the snapshot continuously through a
four-phase handshake, so a value is at most 20 ring_clk cycles old, except just after a ring reset (section Resets).
While the core is in reset, STATUS reads CORE_IN_RESET = 1 and every other snapshot bit reads 0.

The core holds its own copy of CONFIG. It pulls the copy through a four-phase handshake after its own reset and
whenever the ring marks CONFIG changed (a write to CONFIG, or a ring reset). Until the first pull completes, the core
uses the defaults. The alignment loop reads KP, KI and ALIGN_EN at the start of each resource of a pass, so a change
takes effect at the next resource.

RANK_LIMIT (new in release 1.1) is read by the sequencer whenever it evaluates the request at the head of the queue.
A search waiting for its UE is evaluated again each time, and the evaluation that pairs it with its UE fixes its
allowed set. A change therefore takes effect at the first request evaluated after the pull that carries it completes:
a search in progress keeps the set that it started with, and a search can never mix two limits. An override is judged
against the limit that the core holds when the override is evaluated. At the default, 3, the limit allows every rank
and the block behaves exactly as release 1.0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - ingest writes against pass reads on one channel-store bank
     - Cannot happen. The pass starts on a UE only once it is complete, and the ingest takes no beat of the next UE
       until the pass has read the whole store. An assertion checks that no write lands in a bank holding unread data.
   * - pass writes against broadcast reads on the covariance store
     - The broadcast read wins the cycle and the write waits. A write is never lost. The pass writes resource r of a
       UE only after the search of the previous UE has broadcast its last round that reads r, and a search round is
       broadcast only once every covariance that it reads belongs to its own UE.
   * - rank override against a search on the capacity store
     - Cannot meet. Requests are served in order, and an override runs only when no search is in progress.
   * - ring write to CONFIG against the core's pull
     - The order is free. The ring holds the copy that it offers stable while the core's request is high. A write
       during a pull takes effect in the core at the next pull, which the write itself triggers.
   * - ring write to RANK_LIMIT against a search in progress (release 1.1)
     - The search keeps the allowed set fixed when it was evaluated. The new limit applies from the first request
       evaluated after the pull that the write triggers.
   * - two ring packets for this node
     - Served one per cycle, in arrival order.
   * - search request against a UE still in ingest
     - The request waits until the UE is complete.

Resets
------

Each domain's reset is synchronized on both edges by a two-flop synchronizer in that domain, followed by one more
register. Port-side ready flags fall one cycle before the logic behind them is reset, so every port changes only on
its clock edge and no port takes a transfer while the logic behind it is in reset. In test_mode the synchronizers are
bypassed.

Both resets must be held low for at least 8 ring_clk cycles (32 ns). That covers the three-cycle synchronizer of
either domain and the other domain's two-flop synchronizer on every handshake signal, so each handshake has returned
to idle before the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - core_rst_n alone
     - Clears the UE in progress, the channel store's contents, the request queue, the search, the lanes, the
       capacity-valid flag and the core's counters. ch_ready and sch_req_ready fall. Until the logic is reset, one
       cycle after ch_ready and sch_req_ready fall, the block runs on: a response can still be sent, and transfers
       taken then are cleared with the rest. A response still due when the logic is reset is not sent. The ring keeps
       its registers, reports CORE_IN_RESET, and the core pulls CONFIG again after the reset; until that pull
       completes the core uses the defaults (KP 2, KI 5, ALIGN_EN 1 and, from release 1.1, RANK_LIMIT 3). The ingest
       discards beats until the next ch_first.
   * - ring_rst_n alone
     - CONFIG returns to its defaults (RANK_LIMIT to 3 from release 1.1) and is marked changed, so the core pulls the
       defaults. Packets around the reset are dropped (section Register ring). The core keeps working, and a search
       in progress completes. For up to 10 ring_clk cycles after ring_rst_n rises, registers 0x03 to 0x0B read 0
       and STATUS reads 1 and then 0, whatever the core holds.
   * - both
     - Everything returns to its reset state.

A handshake between the domains captures only on a rising request and returns to idle whichever side was reset, at
any point of a transfer.
