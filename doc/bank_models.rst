.. ==============================================================================
.. bank_models.rst
.. Model checking of the accumulator bank buffer
.. ==============================================================================

14 Bank models
==============

The write-combining buffer of each bank is a small write-back cache over the
bank's two SRAMs, and its ordering was model-checked in Murphi before the bank
RTL was written. Two models cover one bank. The request model treats the
bank's requests and SRAM commands as messages and lets them interleave in
every order that the slot schedule allows. The pipeline model steps the slot
schedule of section 5.3 one clock edge at a time, with the read-modify-write
loop of section 5.4 and the buffer rules of section 5.5, and adds no stall or
bypass beyond them. Both are run by ``make -C models`` with Rumur 2025.02.02,
which writes a C verifier that is compiled with ``-O2 -mcx16`` and run on two
threads.

14.1 Request model
------------------

``models/bank_requests.m`` holds a request port from the splat and the
normalizer in frame order, a command queue to the SRAM in slot order, and a
read data queue back. The bank takes one contribution and one retire at a
time, and any step of any agent may come next. Each word has a state, and a
message that its state does not accept is an error. The states and the
messages they accept are listed below.

============  ==================================  ================================
State         Meaning                             Accepts
============  ==================================  ================================
LIVE          value in the SRAM, the buffer or    contribution, retire,
              the eviction register               contribution read data
RETIRING      retire read sent                    contribution read data of an
                                                  earlier request, retire read data
CLEARING      retire result given, clear not yet  nothing
              sent
CLEAR_SENT    clear queued to the SRAM            contribution, clear written
============  ==================================  ================================

A contribution to a CLEAR_SENT word is accepted because its read queues behind
the clear. Eviction of a word that is CLEARING or CLEAR_SENT is also an error.

14.2 Pipeline model
-------------------

``models/bank_pipeline.m`` has one rule for each phase edge. The phase 0 edge
latches the contribution read, which is issued before the lookup. The phase 1
edge gives the retire result and lands the eviction write. The phase 2 edge
does the contribution compare and add, writes the pending clear and latches
the next retire read. For a read address registered at edge t the result is
in the buffer at t + 3 and its eviction reaches the SRAM at t + 5. A retire
read latched at a phase 2 edge gives its result two edges later, and its clear
is written at the next phase 2 edge on the other macro. Row opening, row
closing and idle frames are free choices between edges.

14.3 Sizes
----------

The models use the smallest sizes at which requests collide, listed below. Two
buffer entries are the fewest with which one entry is evicted while another
stays, and four rows use each window slot twice, so that a retired word is
reused by the row ten below it.

==================  ======================  ======================
Item                Request model           Pipeline model
==================  ======================  ======================
Buffer entries      2                       2
Eviction registers  1                       1
Words               4 (2 slots, 2 macros)   4 (2 slots, 2 macros)
Rows                4                       4
Contributions       6 of weight 1           7 of weight 1
Weight cap          drop above 2            drop above 2
Sums                0 to 3                  0 to 3
Queues              port 2, SRAM 4, read    none
                    data 2
==================  ======================  ======================

A row holds one word of each macro and is retired macro 0 first, as the
normalizer retires a bank row. A row may open once the previous row of its
slot has given its last retire result, without waiting for the clear. The
chip leaves at least one input line between the two, so the models check the
tightest case.

14.4 Checks
-----------

A ghost sum per word counts every contribution as it enters phase 0, with the
weight cap applied in that order, and is handed to the retire read. The models
check the following.

* A retire returns exactly the ghost sum, so no contribution is lost or counted
  twice, and every weight cap decision follows the order of entry.
* Retires return in the normalizer's order.
* After the last retire the buffer and the eviction register are empty and
  every SRAM word is zero, because the next frame reuses the words without a
  sweep.
* From every state the last retire and its clear can still be reached, and no
  state other than the end is without a next step.
* The two operations of a phase 2 use different macros, and no eviction
  replaces the eviction register before its write.

14.5 Decisions of the model writer
----------------------------------

The slot schedule does not settle the points below, so the model writer chose
them. The first two are now part of the buffer rules in section 5.5.

* The compare priority is buffer, then eviction register, then SRAM data. A word
  can be in the buffer and in the eviction register at once, and with the
  opposite priority the pipeline model loses sums.
* A retire compare that matches the eviction register invalidates it, whether
  the data came from the buffer or from the register. The eviction write still
  goes to the SRAM, so the write address and data must be held apart from the
  register's valid bit.
* A contribution that enters phase 0 in the same frame as the retire read of
  its word, or earlier, is part of the retired sum. The normalizer may send the
  first retire read of a row once every contribution to the row has passed
  phase 0 of the bank.
* The buffer is kept as a list ordered by allocation, since only the age order
  matters to oldest-first replacement.

The request model needs three ordering rules, which the slot schedule gives.
An eviction write goes to the SRAM before any later retire read. A contribution
read may pass the previous eviction write, but the next contribution compare
comes after that write. A clear goes after any pending eviction write and
before the bank takes its next request. Any change of the bank pipeline must
keep these three rules.

14.6 Results
------------

The figures below come from ``make -C models`` (target ``all``, also named
``model``), on two threads. The faulty
variants are switched by the constant ``VARIANT`` and must fail on the
property shown. Because two threads search the state space, the number of
states before a fault is found, and the trace, can change from run to run.

=======  ====================================  ==========================  ========================
Variant  Fault                                 Request model               Pipeline model
=======  ====================================  ==========================  ========================
0        none                                  passes, 4,470,939 states    passes, 936,908 states
                                               in 61 s                     in 8 s
1        eviction register leaves the compare  wrong retire sum            wrong retire sum
         once its write lands
2        clear written only with the next      unexpected contribution     wrong retire sum
         retire read
3        eviction register kept valid after a  wrong retire sum            wrong retire sum
         retire
=======  ====================================  ==========================  ========================

Variant 3 is the buffer rule as first written in the plan, which said only
that the eviction register stays visible until it is replaced. It was found by
the pipeline model and fixed in section 5.5 before the RTL.

14.7 Counterexamples and bench cases
------------------------------------

The traces are given in short form, with Wn for word n and +1 for a
contribution.

**Variant 1.** W0, W2 and W3 fill the buffer, and W3 evicts W0 = 1 at t + 3.
The next frame's W0 is latched at t + 4 and reads 0. The write lands at t + 5
and the register leaves the compare, so the compare from t + 5 to t + 6 misses
and the buffer holds W0 = 1. The retire of W0 returns 1 instead of 2. The
request model finds the same fault through a retire read that was sampled
before the write. This is the eviction register that leaves the compare one
frame early, and the bench covers it with a folding mesh in x, so that one
bank sees three words and then the first again (``+test=band_edges``).

**Variant 2.** Rows 0 and 1 are retired, and the clear of W3, the last word
of row 1, waits for the next retire read. Row 3 opens on the same slot and
takes W3 +1, and later contributions evict W3 = 1 to the SRAM. The retire
read of W0 of row 2 then writes the old clear and zeroes the new sum, and the
retire of W3 of row 3 returns 0 instead of 1. In the request model a contribution of
row 2 arrives while W1 still waits for its clear, which its state does not
accept. This is the late clear paired with the next retire read, and the bench
covers it at the right edge with floor(dy) = -2 and a large positive dx, in the
same run.

**Variant 3.** W0 +1 twice, W2 +1 and W3 +1, and W3 evicts W0 = 2 at the edge
of W0's retire read. The retire returns 2 from the eviction register, which
stays valid. Row 2 takes the slot and receives nothing, and the retire of its
W0 returns 2 instead of 0. In the chip this needs a bank that does not evict
between the two rows, for example while every pixel is outside the band. The
bench covers it in the same run with a mesh that leaves the band from input
line L on, with L below 470, so that no bank evicts again. Every row from
L - 1 on must then be black, where the fault repeats a pixel of the row ten
above in one of rows L + 1 to L + 8.

14.8 Not covered
----------------

Only the weight lane is modelled, because the color lanes are written with it.
One bank is modelled, because the banks share no state. The clear sweep,
resets, the aborted frame, BIST ownership and SRAM faults are left out, and so
is a real input line between a retire and the next use of the word, which the
models shorten to the tightest case. Contributions have a weight of 1 and the
cap acts above 2, so sums never saturate. ``WC_ENTRIES`` is 2 in the models
against 8 in the design. Every hazard above needs only one eviction in flight,
which two entries already give. The pipeline model with ``ENTRIES`` set to 3
also passes (457,210 states in 4 s) and its faulty variants fail, but that size
is not part of the make target, and wider buffers were not run.
