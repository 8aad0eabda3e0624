Protocol models
===============

The ordering and replay rules of the link are checked by two Murphi models. The
first follows the messages of the link protocol between two ends. The second
follows the transmit path cycle by cycle from the flit decision at T0 to the
output register at T5, with the replay buffer in between. Both are explicit-state
models checked with Rumur. A Python reference model gives the flit format, the
CRC, the FEC, the arbiter and the link control of one end, and it writes the
flit vectors that the testbench reads.

Running the models
------------------

Run ``make model`` from the top of the repository. The target installs the
Debian package ``rumur`` when it is missing, generates each checker in
``build/model``, compiles it with ``-O2 -mcx16``, and runs it on four threads
with a limit of five minutes. It prints one line per model and fails when a
model finds an error, misses a cover point or runs past the limit. The log of
each run is ``build/model/<model>.log``.

Run ``python3 model/test_model.py`` for the reference model tests (about ten
seconds, also part of ``make ci``) and ``python3 model/gen_vectors.py`` to write
``tests/cases/flit_vectors.hex`` again.

.. list-table:: Results on the development machine (Xeon at 2.0 GHz, four threads)
   :header-rows: 1

   * - Model
     - Outcome
     - States
     - Rules fired
     - Time
   * - ``murphi/link_protocol.m``
     - no error, every cover point hit
     - 1,693,564
     - 17,151,814
     - 22 s
   * - ``murphi/tx_replay_pipeline.m``
     - no error, every cover point hit
     - 58,571
     - 1,266,036
     - 19 s
   * - ``model/test_model.py``
     - 102,226 checks passed
     -
     -
     - 8 s

Link protocol model
-------------------

Each end runs the link control of the specification: INIT and RUN with the
``seen`` bit, the next and oldest sequence numbers ``N`` and ``A``, the expected
number ``E``, the nak that is due and the nak that is pending, the replay start
and pointer, the replay buffer, one credit counter, the last freed count received
and the own freed count. Between the ends runs one channel in each direction. It
holds a bounded number of flits in order, and each flit at its head is received
good, received bad (it fails the CRC) or lost. Idle and init flits leave every
field that they do not carry undefined, and a bad flit carries nothing.

End 0 sends payload flits, and end 1 sends idle and init flits only. The two
directions obey the same rules and meet only in the header, which idle flits
carry as well, so one direction of payload stands for both. A payload flit
either carries one message of the modelled channel, for which it takes a credit,
or carries only messages of other channels. The second kind lets the window fill
while the queue has a single entry.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Block
   * - sequence numbers
     - modulo 4
     - modulo 1024
   * - unacknowledged payload flits
     - 2
     - 128
   * - receive queue entries, credits
     - 1
     - 128
   * - freed counts
     - modulo 2
     - modulo 256
   * - flits in flight per direction
     - 2
     - about 10
   * - messages tracked from issue to commit
     - 4
     -

The sizes keep the ratios of the block: the window is half the sequence space,
which is where replayed duplicates and new flits are told apart, and the freed
count space is twice the queue. With two entries in the queue the model grows to
16 million states before the liveness check, beyond the five minutes.

Besides sending and receiving, these events happen at any time: the replay timer
expires while flits are unacknowledged, the transaction layer takes the head of
the receive queue, an end has a link reset (its receive queue is emptied), and
``link_up`` falls at one end (its queue keeps its contents). ``LINK_CTRL.enable``
at 0 acts as the fall of ``link_up``.

The model checks the following.

* Messages are committed exactly once and in order within a session. Each
  message carries a number, and the receiver must commit the oldest one not yet
  committed. A message may go missing only if it was issued before a restart of
  either end.
* Credits plus occupied queue entries plus messages issued since the latest
  restart and not yet committed never exceed the queue size, and a committed
  message always finds room.
* At most two payload flits are unacknowledged.
* A flit that a state does not expect is an error: an idle or payload flit in
  RUN without an ack command, an ack or nak outside ``A <= X <= N``, a payload
  sequence number beyond the window, and a replay of an empty entry.
* No deadlock. Once the channel stops failing (no more bad or lost flits and no
  more restarts), every message is committed and both ends reach RUN with
  nothing unacknowledged. This is a Rumur liveness property, which holds when
  that state stays reachable from every state in which the channel has stopped
  failing.

Cover points confirm that the model reaches, among others, a nak that starts a
replay, a repeated nak that is ignored, a nak naming ``N``, a nak and a timer
expiry during a replay, an ack that shortens a replay, a sequence number wrap, a
full window, a full queue, a replayed duplicate, a restart on the peer's init
flit and a message lost at a restart.

Choices made in the model
~~~~~~~~~~~~~~~~~~~~~~~~~

Constants at the top of the model select the rules where the specification left
a choice. The values checked are the ones now written in the specification.
The model checks the hold after a restart untimed, and the specification gives
its length in cycles.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value checked
     - Other value
   * - ``NAK_OLDEST``
     - a nak naming ``A`` starts a replay
     - also correct, but the timer then resends every flit whose first
       transmission failed, and the repeated-nak rule is never used
   * - ``FREED_FROM_INIT``
     - freed counts are taken from init flits in INIT and from the init flit
       that causes a restart
     - also correct
   * - ``REPLAY_SKIPS_ACKED``
     - an ack during a replay removes the flits that it acknowledges
     - also correct, the receiver drops the resent flits as duplicates
   * - ``RESTART_HOLD``
     - after a link reset or a fall of ``link_up`` the end takes no flit until
       its own earlier flits have arrived, and then drops the flits in flight
       toward it
     - fails, see below

The model also clears a nak that is due, not only one that is pending, when flit
``E`` arrives good, because the next flit would otherwise nak a number that has
just been received.

Counterexamples
~~~~~~~~~~~~~~~

With ``RESTART_HOLD`` false the model fails the credit invariant in nine steps.
End 0 is A, end 1 is B, and the queue has one entry.

#. A sends init (seen 0). B takes it and sets ``seen``.
#. B sends init (seen 1) twice. A takes the first and enters RUN with one
   credit. The second stays in flight.
#. A sends payload 0 with message m0. B, still in INIT with ``seen``, takes it,
   enters RUN and commits m0.
#. A has a link reset.
#. A takes B's second init (seen 1), sent before the reset, and enters RUN at
   once with one credit. B's queue is full, so credits plus occupied entries are
   2, and A starts a session at sequence number 0 while B expects 1. A's next
   payload flit would be dropped as a duplicate and then acknowledged.

A hold that only drops the flits in flight toward the restarting end is not
enough either. Setting the rule ``hold ends`` to fire at once gives this
failure.

#. A and B exchange init (seen 0). A sends a second init (seen 0). B answers
   with init (seen 1) and A enters RUN with one credit.
#. A sends payload 0 with m0, which stays in flight behind its second init.
#. A has a link reset and resumes at once.
#. B, still in INIT with ``seen``, sends another init (seen 1). A takes it and
   enters RUN with one credit.
#. B takes A's old init and then the old payload 0, enters RUN and commits m0.
   Credits plus occupied entries are again 2, and the sessions disagree.

The one-bit ``seen`` cannot tell an init flit sent for the current restart from
one sent for an earlier one. The rule checked in the model is that a restarted
end, kept in INIT with ``seen`` at 0, takes no flit until every flit that it sent
before the restart has arrived, and that it then drops the flits in flight
toward it. In the block this is a hold of at least one round trip of the link
after a link reset, a fall of ``link_up`` or ``enable`` at 0, during which the
end may send init flits but ignores every flit that it receives. The 16-cycle
minimum of ``link_rst_n`` is shorter than the round trip, so the hold must be
timed by the link control.

Each counterexample is a testbench case. The first is the reset of one end in
the first flits after the init exchange, with the partner's init flits still in
flight.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has one channel with credits, one message per payload flit, and no
arbitration or slot placement. It does not count cycles, so the timer may expire
whenever flits are unacknowledged and the hold ends when the channel toward the
peer is empty. Flits are atomic, so "the next flit boundary" is the next send.
The receive pipeline's drop of the flit that follows a bad flit is covered by the
channel, which may corrupt any flit. Corruption that turns a flit into another
good flit is not modelled, because the CRC makes it negligible. Payload in the
direction from end 1 to end 0 is left out, as explained above.

Transmit replay pipeline model
------------------------------

Each rule of the model is one cycle of ``link_clk``. The environment presents,
in any cycle, a replay request from a nak or the timer with any number in
``[A, N)``, an ack that moves ``A`` anywhere up to ``N``, and whether a payload
flit could start. Only one request arrives in a cycle, because the link control
lets the nak win over the timer.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - In the model
   * - T0
     - The flit decision on the first beat: the pending replay, the next flit of a
       running replay, a new payload flit when one can start and the window has
       room, or an idle flit. A request is registered, so it is taken at the
       first flit boundary after the cycle in which it arrives, and a later
       request replaces one not yet taken.
   * - T1
     - The beat builder register. A new payload beat is written into the replay
       buffer from it, or a replay read is issued from it instead.
   * - T2
     - The transmit select between the new beat and the read data, which appears
       one cycle after the read.
   * - T3 to T5
     - Delay registers up to the output register. CRC and FEC are not modelled.

The replay buffer has four flit slots of four beats in two single-port banks,
the lower two slots in bank 0 and the upper two in bank 1, as the block holds
slots 0 to 63 and 64 to 127. Sequence numbers are modulo 8. Each row holds the
sequence number of the flit last written to it, and a read and a write of one row
in the same cycle return the old data.

The model checks that each cycle makes at most one replay buffer access and at
most one per bank, that every replayed beat read holds the beat written for that
sequence number and beat index, and that the flits at T5 keep the protocol
order: four beats of one flit in a row with no gap, new flits with consecutive
sequence numbers, a replay that starts at the requested flit at the next flit
boundary and then runs in order to ``N - 1``, no new or idle flit inside a
replay, and no replayed flit outside the window. A liveness property checks that
a new payload flit can always reach T5 again.

With ``WRITE_STAGE`` set to 2 the model writes new beats from T2, as the first
plan did, and fails in six cycles: flit 0 is built as a new flit, a nak for 0
arrives during its first beat, and in the cycle after its last beat leaves T1
the first replay read of flit 0 is issued from T1 while its last beat is written
from T2, in the same bank. This is the collision of the design review.

The model leaves out the header and freed-count merge at T2, the message grants
and slot placement, CRC and FEC, and the link control itself, whose filter of
repeated naks is replaced by the environment's free choice of requests. The RTL
issues the access at the edge that loads T1 rather than from the T1 register,
which keeps one access per cycle in the same way.

Reference model and flit vectors
--------------------------------

``model/cxl_ll_model.py`` uses the Python standard library only. It packs and
unpacks flits with the slot placement rules, computes the CRC-64 bit by bit as
the specification defines it and beat by beat with the 14-byte skew as the
hardware does, encodes the three Reed-Solomon codewords, and corrects one byte
error in each. Its ``LinkEnd`` class holds the link control of one end with its
ingress buffers, arbiter and receive queues, and exchanges encoded flits with
another ``LinkEnd``.

``model/test_model.py`` compares the serial and beat-wise CRC, corrects every
single-byte error position of each codeword, checks that two-byte errors in one
codeword are either uncorrectable or miscorrected and caught by the CRC, checks
the packing and placement rules, the arbiter weights and the eight-flit bound,
every row of the link control tables, the ack and nak windows, the timer, the
credits, the restart with a stale init flit, and a run of two ends over a channel
that corrupts flits.

``tests/cases/flit_vectors.hex`` holds 48 records of nine lines, each line a
512-bit value in 128 hex digits with flit byte ``64*b + i`` in bits
``8i+7:8i`` of beat ``b``. The first line of the file is a comment naming the
generator, which ``$readmemh`` skips.

.. list-table:: Vector record
   :header-rows: 1

   * - Lines
     - Contents
   * - 0 to 3
     - beats of the flit as received, with its errors
   * - 4 to 7
     - beats of the same flit encoded without errors
   * - 8
     - outcome in bits 3:0: 0 no error, 1 corrected, 2 uncorrectable, 3 CRC
       failure after a miscorrection

The records are 10 flits without errors (init with ``seen`` 0 and 1, idle with
ack and nak, CXL.io with four and two messages, CXL.cache/mem with either channel
first and with odd pairs only, and one CXL.io flit with a message in slot 1), 20
corrected flits (one error in each codeword at a slot, control slot, CRC and FEC
byte and at a header byte, which for codeword 2 is the first slot byte, one error
in every codeword at once, and errors in bytes 0 and 255), 10 uncorrectable flits (two errors in one codeword, including two equal
values that leave ``S0`` at zero, and a corrected codeword next to an
uncorrectable one) and 8 miscorrected flits that fail the CRC. The generator
uses a fixed seed, so the file is reproduced exactly.

The flit with a CXL.io message in slot 1 breaks the placement rules but is
correct at the FEC and CRC level, so its outcome is 0. Placement is judged after
the CRC, in the receive path, and a testbench case must check that such a flit
is naked.
