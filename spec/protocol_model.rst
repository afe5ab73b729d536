=====================================================================
Jota-ERB link protocol model
=====================================================================

The ordering and replay rules of the link (sequence numbers, cumulative
ACK, NAK, timeout replay, SYNC, SKIP, REPLY, RESYNC and the reorder
slots) are model-checked in two Murphi models under ``murphi/``. ``erb_link.m``
holds the messages between one sender and one receiver. ``erb_rxpipe.m``
holds the receive pipeline cycle by cycle, where the parser reads the
receive flow table and writes it back later. Both are checked by
explicit-state search (rumur), and ``make model`` runs them outside CI.

Seven rules of spec/units.rst sections 6.5 to 6.8 and of the
architecture plan ("Units and pipeline") fail in the models as first
written, and so do the first correction of one of them (section 4.8),
the re-enable of a transmit flow of design review item O-1 (section
4.9) and the RESYNC of a flow left disabled (section 4.10). Section 4
gives each with its counterexample and the rule that corrects it. The
models run with the corrected rules and pass.

1. Properties
=============

Both models check these properties in every reachable state. A failed
assertion stops the run with the shortest trace found.

- Data. Every packet reaches RapidIO at most once and in order per
  flow. A packet is skipped only if it was counted lost (give-up or a
  reset of the sender). A descriptor is retired by an ACK only after
  its packet reached RapidIO.
- Ownership. No two descriptors, and no two reorder slots, hold the same
  flow and sequence.
- Order. A reorder slot holds only sequences ahead of the flow's
  expected sequence once the flow's compare has settled, so no stale
  slot survives (DR-3).
- One writer. Only the cut-through path or the release engine writes the
  RapidIO FIFO at a time, and each only between packet boundaries
  (DR-4).
- Deadlock. Every state has an enabled transition (stuck-state check,
  with timeouts enabled while a descriptor is valid).
- Quiet link. Once no descriptor, no SYNC or SKIP entry, no frame in
  flight and no owed control frame remain, the receiver's expected
  sequence and the sender's confirmed sequence equal the sender's next
  sequence. A state that breaks this cannot be repaired by any later
  frame, so the check stands in for liveness (section 3).
- Liveness, in runs with a flow left disabled. From every reachable
  state a state in which no flow has a SKIP entry can be reached.

2. Models and sizes
===================

The sizes are the smallest at which the requests collide: two
descriptors or slots contend, sequence numbers wrap, and a stale frame
can sit behind a newer one on the link.

The following table gives each passing run of ``make model`` on this
machine, and runs by hand of rules not built (4 threads for every
passing run, rumur 2025.02.02). The figures of the ``make model`` runs
come from one ``make model`` run after the disable and enable of O-1
and the flow left disabled were added, on a loaded machine; the runs by
hand are from before.

==================================  ==========================================  ===========  ========
Run                                 Size                                        States       Time
==================================  ==========================================  ===========  ========
link                                sequences mod 8 (half window 4), 1 flow,    2,010,853    43 s
                                    2 descriptors, 2 slots, try limit 1, link
                                    depth 2 forward and 1 back, 1 sender
                                    reset, 1 disable and enable of the flow,
                                    new DATA held while a SKIP is open
link_receiver_reset_unsynchronized  as link, 1 receiver reset and no sender     2,747,731    40 s
                                    reset, frames in flight kept at the reset
link_resets                         as link, 1 sender and 1 receiver reset      5,506,243    130 s
link_disabled_resync                as link_receiver_reset_unsynchronized,      2,000,334    88 s
                                    with 1 disable of the flow that stays in
                                    place of the disable and enable
link, confirmed sequence            as link, with the confirmed sequence per    12,197,429   320 s
                                    flow of section 4.2 (``WINDOW_LIMIT`` =
                                    2, by hand; 5,560,744 states in 129 s
                                    without the disable and enable)
RESYNC not cancelled                as link_receiver_reset_unsynchronized,      1,807,121    27 s
                                    RESYNC still owed after the SYNC
                                    (``RESYNC_CANCEL`` = 0, by hand, without
                                    the disable and enable)
RESYNC during SYNC                  as link_receiver_reset_unsynchronized,      1,122,305    15 s
                                    RESYNC also taken while a SYNC is open
                                    (``RESYNC_DURING_SYNC`` = 1, by hand,
                                    without the disable and enable)
rxpipe                              sequences mod 4 (half window 2), 2          994,455      11 s
                                    flows, 2 slots, frames of 1 or 2 payload
                                    words, frame errors, RapidIO FIFO
                                    back-pressure
rxpipe_alternative                  as rxpipe, alternative fix (section 4.7)    1,207,047    13 s
==================================  ==========================================  ===========  ========

A run by hand sets its constants on the make command line, for example
``make -f murphi/model.mk link_confirmed_source=erb_link.m
link_confirmed_set="WINDOW_LIMIT=2" build/murphi/link_confirmed.pass``.

2.1 Messages (erb_link.m)
-------------------------

The sender holds the descriptors (allocated in ring order), the flow's
next and confirmed sequence, and one SYNC/SKIP entry per flow. The
receiver holds the expected sequence, the reorder slots, the NAK-once
flag and the owed ACK, NAK and REPLY. The link is lossy and in order in
each direction, and a frame can be lost at any time. Duplicates arise
from replays. Timeouts and SYNC/SKIP retries fire at any time while
armed, so early timeouts are covered. ACK and NAK carry the expected
sequence read when the frame is built. A sender reset clears the
descriptors and restarts at sequence 0 with a SYNC entry. A receiver
reset clears the expected sequence, the slots and every owed frame, and
leaves the flow unsynchronized. The frames in flight in both directions
stay on the link, as they do on the wire (``RESET_CLEARS_LINK`` = 0),
except in run ``link_receiver_reset``, which keeps the setting under
which its counterexample was found. An unsynchronized receiver owes at
most one RESYNC, and the sender takes a RESYNC by giving up its
descriptors and opening a SYNC entry with its next sequence at once. In
the block the SYNC entry waits for the flow's next commit, which only
delays the same frames.
A disable and enable of the flow gives up its descriptors and opens a
SYNC entry with the flow's next sequence, with no quiet time, so frames
and answers from before it stay on the link. The model opens that entry
at once, because no DATA of the flow is sent between the clear and the
commit that opens it in the RTL. A disable that stays
(``FLOW_DISABLES``) gives up the descriptors and leaves the flow's entry
and no new DATA; a RESYNC of such a flow removes its SKIP entry.

A frame of a type that the receiving side never takes (an ACK at the
receiver, DATA at the sender) is an error. ACK, NAK and REPLY that match
nothing are legal and ignored, because losses and replays produce them.

2.2 Receive pipeline (erb_rxpipe.m)
-----------------------------------

One rule is one core cycle. The parser pops a header, reads the flow
entry (granted in that cycle, data registered at the next edge and used
in the cycle after, section 6.3 of spec/units.rst), decides, and moves
one payload word a cycle. A cut-through frame writes the table back in
the cycle after its last word, and that write has the port before the
next header read. The release engine moves one word a cycle when the
RapidIO FIFO accepts it and writes the new expected sequence through
the same port. The tag compare runs for one flow a cycle while the
write side is free. The far sender is abstract: it sends new DATA
within half a window of the delivered packets and replays any of the
last two sequences.

3. What the models leave out
============================

- Liveness is not checked by rumur's liveness pass, which did not
  finish within five minutes at these sizes. The quiet-link invariant
  and the stuck-state check stand in for it. A livelock in which frames
  keep flowing without progress is not excluded.
- erb_link.m has one flow. Two flows with sequences mod 8 ran past five
  minutes (over 19 million states, unfinished). Flows interact only in
  shared descriptors and slots and on the RapidIO FIFO, and the two-flow
  receive side is covered by erb_rxpipe.m.
- Packet identity counts modulo 4 in erb_link.m, with at most three
  packets of a flow owed or counted lost at once. A duplicate older than
  four packets would go undetected.
- A REPLY is assumed to arrive before the sender sends half a sequence
  space of new frames: new DATA waits while a REPLY is owed or in
  flight. Real latency is microseconds against 32,768 frames.
- erb_link.m stores each state relative to the sender's next sequence
  and the first undelivered packet (rotation symmetry). A sender reset
  then restarts at any sequence against the receiver, which contains
  the restart at 0.
- RESYNC carries sequence 0 in the model, as in the block. The rate
  limit of RESYNC (once for DATA, once per SKIP) is modelled, but the
  SYNC table's limit of 8 entries is not, because the model has one
  flow.
- The disable and enable is one atomic step. The RTL gives the
  descriptors up over one scan round and may send a replay or finish a
  frame in that time. Such a frame reaches the link before the SYNC,
  like a frame sent just before the step, which the model covers. The
  same holds for the give-up at a RESYNC, in which the RTL sends no
  frame of the flow from the next cycle but one already being read.
- A flow left disabled is never enabled again in the model, so its
  receiver is left out of the quiet-link property and its slots out of
  the quiescent state. Its SKIP entry is checked by a liveness property
  instead (section 4.10).
- Not modelled: header checks, CONTROL.TX_ENABLE, the receive ENABLE bit
  and the commit rule of the flow tables, the acknowledgment threshold and holdoff (an ACK can be
  sent at any time), the slot-full drop in erb_rxpipe.m, SKIP frames
  and SYNC in erb_rxpipe.m, the transmit side's window memory, the
  cut-through abort on a full Ethernet receive FIFO, and register
  access to the tables.

4. Findings
===========

Each finding gives the rule as first written, the shortest
counterexample found, and the rule that corrects it. ``make model``
reproduces every counterexample with the first rule (run name in
brackets). Each is written as a directed test in ``tests/cases``.

4.1 A SYNC retry after DATA replays delivered packets
------------------------------------------------------

Rule as written (section 6.7): while a flow has a SYNC entry, its DATA
frames are sent and only ACKs after the REPLY retire them.
[link_sync_retry]

Counterexample (sequences mod 8):

#. The sender sends SYNC(0), then DATA 0, then SYNC(0) again on its
   retry timer.
#. The receiver takes SYNC(0), delivers DATA 0 and expects 1.
#. The receiver takes the second SYNC(0) and expects 0 again.
#. DATA 0 is replayed on timeout and delivered a second time.

Rule: a flow with a SYNC entry sends no DATA, new or replayed, until the
REPLY arrives. The in-order link then delivers every earlier SYNC copy
ahead of the first DATA.

4.2 Give-ups let the sender run past half the sequence space
------------------------------------------------------------

Rule as written: descriptors are the only limit on new DATA. A give-up
frees a descriptor without the receiver moving. [link_window]

Counterexample (sequences mod 8, try limit 1): DATA 0 and DATA 1 are
given up while their replayed copies are still on the link, so no ACK
moves the sender. The receiver, still expecting 0, sends ACK 7. It then
takes the late copies and DATA 2 and 3 and expects 4. The sender has
reached sequence 4 when ACK 7 arrives. Under the half-window compare
ACK 7 covers sequence 4 and retires it, though DATA 4 never arrived. At full size the
same happens after a link outage in which more than 32,768 frames of a
flow are given up: the returning DATA looks behind the receiver's
expected sequence, is dropped and re-acknowledged, and the ACK retires
descriptors whose packets are lost without a count.

Rule as first corrected: the tracker keeps a confirmed sequence per flow
(the last ACK plus one, or the sequence of an answered SYNC or SKIP,
taken only when it lies between confirmed and next). A flow sends new
DATA only while (next + 1 - confirmed) mod 2^16 < 2^15. For 256 flows
this costs a 16-bit register each, about 4,000 flops.

Rule as built: a flow with an open SKIP entry sends no new DATA until
the REPLY closes the entry. Replays are still sent. The REPLY closes the
entry only when the receiver has passed every sequence given up (rule
of section 4.4), so every give-up is followed by a round trip that
moves the receiver past it before the flow's next sequence advances.
Outside give-ups an ACK retires only what the receiver has passed, and
at most as many descriptors as the tracker holds are in use. The
distance between the sender's next sequence and the receiver's expected
sequence therefore stays below the number of descriptors plus the
frames in flight. The model runs this rule (``WINDOW_LIMIT`` = 1, run
``link``) with the bound of section 4.4 compared modulo the sequence
space within half of it, as the tracker compares it. That compare is
sound only with the hold, because without it the sender's next sequence
can move more than half the space past the bound. The rule as first
corrected stays selectable (``WINDOW_LIMIT`` = 2) with its own bound
compare relative to the confirmed sequence, and passes.

4.3 A stale REPLY satisfies the SYNC after a reset
--------------------------------------------------

Rule as written: after reset the sender sends SYNC(0) and accepts any
REPLY(0). [link_reset_reply]

Counterexample: SYNC(0) is sent twice before a reset. The receiver
answers the first, and the answer to the second is still owed when the
sender resets and sends its new SYNC(0). A DATA 0 sent before the reset
is delivered, so the receiver expects 1. The old REPLY(0) arrives and
closes the new entry, and the new SYNC(0) is lost. The sender's next
DATA 0 then looks behind, is dropped and re-acknowledged, and the ACK
retires it.

Rule: after reset, a flow's first SYNC waits a quiet time of one SYNC
retry period (SYNC_RETRY x 16 ticks), and every REPLY, ACK and NAK
received meanwhile is discarded. The integration notes must require the
link's round trip, including the far end's control-frame queue, to be
shorter than that time. The model removes everything in flight and
owed at a reset.

4.4 SKIP carries a sequence that the receiver has already passed
----------------------------------------------------------------

Rule as written (section 6.7): at a give-up the flow gets a SKIP entry
with its oldest still-tracked sequence, and a REPLY with that sequence
retires it. [link_skip_stale]

Counterexample: DATA 0 is delivered and its ACK is in flight. DATA 1
is given up, and SKIP(0) is made from descriptor 0, which is still
tracked. The ACK then retires descriptor 0, SKIP(0) reaches a receiver
expecting 1 and changes nothing, and its REPLY(0) closes the entry. The
receiver waits on sequence 1, which the sender no longer tracks. The
next packet of the flow then goes to a slot, its NAK is ignored, and it
is given up as well.

Rule: a SKIP entry records the highest sequence given up. Each SKIP frame
carries the flow's oldest tracked sequence (next if none) at the time it
is sent. A REPLY retires the entry only if it echoes the oldest tracked
sequence as it stands on arrival, and that sequence lies past every
sequence given up.

4.5 A reset of the receiving end breaks the far sender's state
--------------------------------------------------------------

Rule as written: after reset the receive flow table is cleared to
expected 0, and only the reset end's own transmit flows send SYNC.
[link_receiver_reset]

Counterexample: the far sender is at sequence 1 when the receiver resets
to expected 0, and nothing tells the sender. At full size, a sender at a
sequence 2^15 or more ahead of 0 sees every DATA dropped as behind and
re-acknowledged with ACK 0xFFFF, which retires its descriptors without
delivery. Below 2^15 the frames go to slots and the flow recovers only
through give-ups.

Rule as first corrected: after reset every receive flow is
unsynchronized. It drops DATA without an ACK or NAK, takes a SYNC, and
takes a SKIP as a SYNC. The far sender then gives up and sends SKIP,
and the flow resumes with the losses counted. This correction delivers
a packet twice (section 4.8), and the rule in force is that of section
4.8.

4.6 The parser decides on an expected sequence that a release has moved
-----------------------------------------------------------------------

Rule as written (architecture plan, erb_rxparse and erb_reorder): DATA
whose sequence equals the expected sequence read from the table is cut
through when the flow is not release-pending, and a flow stays
release-pending until the compare misses and no slot write is open.
[rxpipe_stale_decision]

Counterexample (flow 0, one-word frames, cycle by cycle):

#. DATA 0 is cut through and ends in error, so expected stays 0.
#. DATA 1 is written to slot 0. Its compare misses and the flow is no
   longer release-pending.
#. DATA 0 is replayed and cut through. Its write-back sets expected 1,
   and the compare starts the release of slot 0.
#. A replay of DATA 1 pops its header. The table read returns 1.
#. In the next cycle the release ends, expected becomes 2, the compare
   misses, and the flow leaves release-pending.
#. The parser decides with expected 1, sees the flow idle and the
   write side free, and cuts DATA 1 through a second time.

Rule: the parser's decision uses the flow's newest expected sequence. An
expected sequence written for the frame's flow between the table read
and the decision (cut-through write-back or release) is forwarded to
the decision. With this bypass alone the rules as written pass
(run ``rxpipe``).

4.7 A stale frame written to a slot outlives the release
--------------------------------------------------------

Rule as written (DR-3): every release frees the flow's slots behind the
new expected sequence. [rxpipe_stale_slot]

Counterexample: as 4.6 up to step 4, but the release ends in the cycle
of the decision, while the flow is still release-pending. DATA 1 goes to
the slot path, finds no slot holding sequence 1 (slot 0 was freed by the
release) and is written to slot 0. Its compare then misses against
expected 2. The slot holds sequence 1 behind expected 2 and stays until
the flow's next release. With no further gap it survives a sequence wrap
and releases stale data.

Rule: the bypass of 4.6 also closes this case. The alternative, checked
as ``rxpipe_alternative``, keeps the decision as written and adds two
rules: a flow stays release-pending until its released expected
sequence is written to the table, and the good end of every slot write
frees the flow's slots behind the expected sequence.

4.8 A SKIP taken as a SYNC delivers a packet twice
--------------------------------------------------

Rule as first corrected (section 4.5): an unsynchronized receive flow
takes a SKIP as a SYNC. [link_receiver_reset_skip]

Counterexample (sequences mod 8, try limit 1):

#. SYNC(0) is answered by REPLY(0). The sender sends DATA 0 and DATA 1.
#. The receiver delivers DATA 0 and owes ACK 0.
#. DATA 1 is replayed once and given up. The flow gets SKIP(0), because
   descriptor 0 is still tracked.
#. The receiver resets. The owed ACK and the frames in flight are lost.
#. The sender sends SKIP(0) and replays DATA 0.
#. The unsynchronized receiver takes SKIP(0) as a SYNC, expects 0 and
   delivers DATA 0 a second time.

The SKIP carries the oldest tracked sequence, and after a reset of the
receiving end that can be a packet already delivered whose ACK was lost.
The receiver has no state left to tell it apart, so only the sender can
make the flow safe, by giving up everything it tracks.

Rule (design review item O-2, block specification section 7.9): an
unsynchronized receive flow takes only a SYNC. It drops DATA and SKIP
and asks for a SYNC with a RESYNC frame, once for DATA (the NAK flag
marks it) and once for every SKIP. A sender that receives RESYNC for a
synchronized flow with no open SYNC gives up every descriptor of the
flow, counted, removes its SKIP entry and opens a SYNC with its next
sequence. A SYNC at the receiver cancels a RESYNC still owed. With this
rule run ``link_receiver_reset_unsynchronized`` passes, with the frames
in flight kept at the reset, and so does run ``link_resets``, in which
both ends reset.

The give-up is needed. A sender that opens the SYNC but keeps its
descriptors skips a packet uncounted [link_resync_keeps]: DATA 0 is
dropped by the reset receiver, the SYNC moves the receiver to 1, and
DATA 1 is delivered while packet 0 is neither delivered nor counted
lost. This run checks a variant that was never a rule, and part B of
``tests/cases/murphi_receiver_reset_resync.txt`` tests the give-up in the
block.

Two decisions of the rule only save frames. A RESYNC taken while a SYNC
is open, and a RESYNC left owed after the SYNC, cost frames but deliver
none twice: both variants pass (section 2, by hand).

4.9 A SYNC after a re-enable passes frames still tracked
--------------------------------------------------------

Rule as first written (design review, O-1): a flow whose TX_FLOW_ENABLE
bit is cleared and set again opens a SYNC with its next sequence, and
its descriptors in flight stay tracked behind the SYNC.
[link_reenable_tracked]

Counterexample (sequences mod 8): DATA 0 is sent and lost. The flow is
disabled and enabled, and SYNC(1) is sent. The receiver takes SYNC(1)
and expects 1, answers, and DATA 1 is delivered. Packet 0 is skipped,
though it was neither given up nor lost to a reset. At full size its
descriptor is then retired by an ACK or given up much later, and until
then it holds the shared descriptor ring.

Rule: clearing the bit gives up the flow's descriptors (counted lost),
and the SYNC opens only when none is left (spec/jota_erb.rst, section
7.4). With this rule ``link`` passes, with the stale REPLY, ACK and NAK
from before the disable left on the link.

4.10 A disabled flow's SKIP entry never closes after a reset of the far end
---------------------------------------------------------------------------

Rule as first written (O-2, section 4.8): a RESYNC of an unsynchronized
flow is ignored. [link_disabled_keeps_skip]

Counterexample (design review R3-1): DATA is given up and the flow gets a
SKIP entry. The flow is disabled, which gives up its other descriptors
and leaves the entry. The receiver resets, drops the next SKIP copy and
sends RESYNC, which the sender ignores because the disabled flow is
unsynchronized. From then on every SKIP copy draws another RESYNC and
nothing closes the entry, which breaks the liveness property "a SKIP
entry can always close". In the block eight such entries fill the SYNC
table, and every commit or give-up that needs an entry waits.

Rule (block specification section 7.9.5): a RESYNC of a flow with no
open SYNC entry removes the flow's SKIP entry, also while the flow is
disabled. It gives up descriptors and clears the synced state only of a
synchronized flow, as before. The far end, unsynchronized, can never take
that SKIP, and the flow's next SYNC after it is enabled again moves the
far end past the frames given up. With this rule run
``link_disabled_resync`` passes.

5. Decisions taken in the models
================================

These points are not fixed by spec/units.rst or the architecture plan.
The models take them as follows, and the RTL follows them unless the
specification is changed.

- A NAK replays its descriptor without counting a try. Only timeouts
  count toward the try limit.
- A NAK, ACK or REPLY that matches no descriptor or entry is ignored.
- One SYNC/SKIP entry per flow. A further give-up updates the open
  entry. A give-up during a SYNC entry keeps the SYNC and sets its
  sequence to the oldest tracked sequence.
- The receiver answers every SYNC and SKIP of a synchronized flow with
  a REPLY, also a SKIP that does not move it. An unsynchronized flow
  answers DATA (once) and SKIP with RESYNC and takes only a SYNC.
- A RESYNC for a flow with an open SYNC entry is ignored, and a SYNC
  cancels a RESYNC still owed. A second SYNC or SKIP before the REPLY is sent
  replaces the owed REPLY's sequence.
- A slot-full drop also schedules the gap's NAK, once per gap.
- The release engine receives the flow and expected sequence with each
  compare request and writes the released expected sequence to the
  receive flow table through the parser's port. That write and the
  cut-through write-back take the port before the next header read.
- The cut-through write-back happens in the cycle after the frame's
  last word, and a new header is popped only after it.

6. Running
==========

``make model`` (or ``make -f murphi/model.mk``) builds every run into
build/murphi/, compiles each verifier with ``-O2 -mcx16``, and runs it
under a five-minute limit. A passing run must end with no error. Each
counterexample run must end with its named property failing, and its
trace is in build/murphi/<run>.log. A run that is cut off, does not
compile or gives another result fails the target.
