Lookup protocol
===============

A port partition looks up the correction tables on ``NUM_HASH`` request lanes. Each lane is a credit-controlled stream of requests into a 4-entry queue in the top. The top grants queue heads to the banks of its side, reads the table word and sends it back on the lane that asked for it. Every grant has the same latency, so the returns of a lane arrive in request order and carry no tag. This chapter gives the rules of that exchange as two Murphi models check them, what the models found, and the testbench cases that follow. The ports and the cycle table are in the Interface chapter, section Port partition.

Messages
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Message
     - Path
     - Rule
   * - Request
     - Partition to top lane queue (``lkq_valid``, ``lkq_addr``)
     - Sent only while the lane holds a credit, and spends one
   * - Credit
     - Top to partition (``lkq_credit``)
     - One pulse in the cycle after the grant of the request that left the queue
   * - Grant
     - Allocator to a bank
     - Queue heads only. At most one grant for each lane and one for each bank in a cycle
   * - Bank read
     - Bank to its strip return register
     - The word is registered one cycle after the grant
   * - Return
     - Top to partition (``lkr_valid``, ``lkr_data``, ``lkr_waited``)
     - Follows the grant by a fixed latency. The partition must take a return on every lane in every cycle, because the return path has no back-pressure
   * - Table write
     - ``bb_table`` to all eight banks
     - Takes one cycle of every bank, and no lookup is granted in that cycle
   * - Table read-back
     - ``bb_table`` to one bank
     - Takes one cycle of the chosen bank. Its word goes to ``TABLE_RDATA`` and never to a lane

Credits
-------

A lane starts with 4 credits after reset. The partition spends one for each request and gets it back as a pulse on ``lkq_credit`` when the request leaves the top's queue. On every lane the requests on the wire and in the queue, the pulses on their way back and the credits in the partition's counter therefore add up to 4 at all times, and the queue cannot overflow. A credit that is counted twice or lost breaks this sum, and both models check it in every state.

Allocation and table operations
-------------------------------

Every bank holds the same tables, so any free bank of a side can serve any lane of that side. In each cycle the allocator grants as many queue heads as there are free banks, or as there are waiting heads if those are fewer. The order among lanes is free. A table write takes every bank for one cycle and a read-back takes its chosen bank, and both go ahead of lookups. A lookup granted before a write reads the old word, one granted after it the new word.

A request has waited when it is not granted in the cycle after it entered the queue, and its return then has ``lkr_waited`` = 1. This includes a request held back by a table operation.

Timing at the partition pins
----------------------------

You can locate every grant from the partition's pins. A request granted in cycle g has its credit on ``lkq_credit`` in cycle g + 1 and its return on ``lkr_valid`` in cycle g + 3, whether it waited or not. A request that does not wait is on ``lkq_valid`` in cycle g - 1, so its credit follows it by 2 cycles and its return by 4. The unwaited latency from the ``lkq_`` output register to the ``lkr_`` input register is therefore 5 cycles, and a round whose returns are all unwaited has a latency of 10.

Models
------

The models are in ``model/`` and are written for Rumur, a Murphi model checker. ``make model`` translates each model, compiles it with ``gcc -O2 -mcx16``, runs it with four threads and fails when the model reports an error or runs past five minutes. Each log is kept in ``build/model/``.

``lookup_messages.m`` checks the messages. The legs between partitions and top are in-order channels with any delay, and the top works in cycles. A message that its receiver does not expect is an error (a request into a full queue, a credit beyond four, a return with no lookup in flight, a grant in the write cycle or to a busy bank). When every lookup has returned, the model restarts, so Rumur's deadlock check reports any state from which nothing can move.

``lookup_pipeline.m`` runs one side of the top cycle by cycle with every register of the cycle table: the partition's ``lkq_`` register and credit counter, the lane queues with the bit that forms ``lkr_waited``, the credit registers at both ends, the allocator, the SRAM read, the strip return registers, the return crossbar, the lane return registers, and the partition's in-flight tracking at its ``lkr_`` register. It has no stall or bypass beyond those stated above. The partition issues each round's lookups in cycles 1 to 4 of the round (``NUM_HASH`` = 2) and has no way to hold them back, so a lookup that falls due without a credit is an error.

In both models, lookups with an even number read the word that the table write changes and the others read a second word. A ghost copy of the grant order travels with every lookup, so the data check does not depend on the bank model.

.. list-table:: Sizes and results of ``make model`` (four threads)
   :header-rows: 1
   :widths: 18 54 14 14

   * - Model
     - Size
     - States
     - Run time
   * - ``lookup_messages``
     - 2 ports of 2 lanes and 2 banks. 4 credits and 4 queue entries a lane. 7 lookups in each burst, up to 5 on one lane. One table write at any point. Lanes are interchangeable, and Rumur merges states that differ only in lane numbering
     - 1,978,435
     - about 50 s
   * - ``lookup_pipeline``
     - 2 ports of 2 lanes and 2 banks. 4 credits and 4 queue entries a lane. Rounds of 4 lookups a lane at any phase, at least 14 cycles apart on each port. At most one table operation, a write or a read-back of either bank
     - 1,355,372
     - about 85 s

.. list-table:: Checks
   :header-rows: 1
   :widths: 60 20 20

   * - Check
     - Messages
     - Pipeline
   * - Each return reaches the lane that issued it (ownership)
     - yes
     - yes
   * - Returns arrive in request order on each lane
     - yes
     - yes
   * - Each return holds the word of its own address, old or new by grant order
     - yes
     - yes
   * - Credits, requests and queue entries add up to 4 on every lane
     - yes
     - yes
   * - No credit beyond 4, no request into a full queue
     - yes
     - yes
   * - All credits are home when every lookup has returned
     - yes
     -
   * - No grant in the write cycle, no bank with two operations in one cycle
     - yes
     - yes
   * - No two returns into one lane register in one cycle
     -
     - yes
   * - An unwaited return is registered in ``lkr_`` exactly 5 cycles after its request left ``lkq_``, a waited one later
     -
     - yes
   * - Every lookup is registered in ``lkr_`` by cycle 16 of its round
     -
     - yes
   * - No lookup falls due on a lane without credit
     -
     - yes
   * - At most 4 lookups are in flight on a lane
     -
     - yes
   * - The read-back word equals the table and never reaches a lane
     -
     - yes
   * - No deadlock
     - yes
     - by the bound

Findings
--------

Rounds overlap
~~~~~~~~~~~~~~

Because the lane order is free, the allocator can hold one lane back while it serves the others, and that lane then drains its queue at one grant a cycle. In the pipeline model the last lookup of a round is then registered in ``lkr_`` in cycle 15 of its round, or in cycle 16 when a table operation falls in between (cycle 0 registers the round's detection events). Both figures are exact, since the model fails with bounds of 14 and 15. At full size, seven lanes keep the four banks of a side busy up to cycle 9, which gives cycles 16 and 17. These full-size figures follow from the same schedule and were not model-checked. A port's rounds can start 14 cycles apart (see Decisions), so the last returns of one round can arrive after the port has registered the next round. The counterexample (pipeline model with overlap forbidden) has both ports register their events in cycle 0. Lanes 0 and 1 belong to port 0 and lanes 2 and 3 to port 1. The allocator serves lanes 0 and 1 in cycles 3 and 4, lanes 0 and 2 in cycles 5 and 6, lanes 1 and 2 in cycles 7 and 8, and lane 3 alone in cycles 9 to 12. Port 1 starts its next round so that its cycle 0 is cycle 15, the cycle in which the last return of lane 3 is registered. The partition must therefore keep each lookup's round sequence number, window, tag and lookup number with the lookup until it returns, and must not take them from the current round. The model carries the round with every lookup and confirms that a lane never has more than 4 lookups in flight, from at most two rounds.

Table write stream
~~~~~~~~~~~~~~~~~~

A stream of table writes can starve lookups, but the APB cannot produce one. Write priority is absolute. With table operations allowed in every cycle, the pipeline model breaks the bound of cycle 16 with four writes in cycles 10 to 13 of a round, and an unbroken stream would hold every lookup for as long as it lasted. Each table write or read-back is an APB transfer of its own that ends only after its bank operation, and the next one must cross from ``apb_clk`` into ``core_clk`` again. Bank operations are therefore at least two ``apb_clk`` cycles (20 core cycles) apart, one crossing in each direction, and no more than one falls into the grants of a round, which span at most cycles 3 to 14.

Credits at the stated load
~~~~~~~~~~~~~~~~~~~~~~~~~~

Four credits are enough. Even for the lane that is held back, the credit of the first grant of a round reaches the partition's counter by the end of cycle 13 (cycle 12 in the model), and the next round's first lookup falls due in cycle 15 at the earliest. The interface defines no stall for a lane without credit, and none is needed.

Fixed latency
~~~~~~~~~~~~~

The fixed latency and the waited bit are exact. Every unwaited return arrives 5 cycles after its request left ``lkq_``, and every waited one later. A round with no waited return therefore has a latency of 10, and the latency monitor can rely on ``lkr_waited``.

Messages
~~~~~~~~

The message model found no fault. Under any delays on the legs, credits neither overflow nor leak, queues never overflow, returns keep their owner, order and data, and no state deadlocks.

Decisions
---------

The interface leaves the following open. The models take the choices below, and the RTL must keep to them or the models must be rerun.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Question
     - Choice in the models
   * - Which bank may serve a lane
     - Any free bank of its side. The interface row "Several lanes on one bank" is read in this sense
   * - How many heads are granted in a cycle
     - As many as there are free banks or waiting heads, whichever is fewer. A bank never idles while a head of its side waits
   * - Order among lanes
     - Free, and every order is explored
   * - Entries granted from one lane in a cycle
     - One, the head
   * - When a returned credit can be used
     - The partition registers the pulse, counts it in the next cycle and spends it from the cycle after. A partition that spends it earlier is also safe, because the entry has already left the queue
   * - Shortest time between two rounds of a port
     - 14 cycles. ``rx_fclk`` is within 300 ppm of 500 MHz (Interface, Receive). A board fast by e sends its rounds 16 / (1 + e) ns apart, under 16 ns, so the core can register two of them 15 cycles apart, and one cycle of synchronizer jitter in the elastic buffer takes one more
   * - Table operations
     - At most one in a round, as the APB allows
   * - Read data when the next cycle writes the bank
     - The strip return register takes the word read in cycle g at the end of cycle g + 1, before a write in cycle g + 1 can change the SRAM output
   * - Round of a late return
     - Kept with the lookup in the partition

Testbench cases
---------------

Each case below comes from a counterexample of the models or of the failing copies described in the next section. The rules of the exchange, at the pins of each ``bb_port`` instance and at the banks, are the following.

* Each return on ``lkr_valid`` holds the stored word at the address of the oldest open request of that lane, and closes it.
* The n-th credit pulse of a lane on ``lkq_credit`` is followed by the n-th return of that lane exactly 2 cycles later. The grant cycle g of that lookup is one cycle before its credit.
* ``lkr_waited`` is 0 exactly when the return comes 4 cycles after its request was on ``lkq_valid``, and otherwise the return is later.
* The requests seen minus the credit pulses seen stay between 0 and 4, and are 0 whenever the lane is idle.

The models check these rules at every step. The testbench drives and observes only the die's pins and registers, so it checks their outcome: every log record, frame update and transmit packet against the reference model, and ``ROUNDS_DONE``, ``LAT_ROUNDS`` and ``LAT_MAX`` of every port. It does not watch ``lkq_`` and ``lkr_`` inside the die, so a fault that breaks a rule there without changing any outcome at the pins passes the testbench. The Expected column gives the rules and the outcomes together.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Case
     - Stimulus
     - Expected
   * - Held-off lane (first finding)
     - Send two rounds 16 ns apart on the four west boards so that all four ports register their detection events in the same core cycle, with decoding enabled and ``log_ready`` at 1. Choose tables and measurements so that every lookup of the first round misses and every lookup of the second hits. Repeat for the east boards, then with all eight aligned
     - The rules above hold. Some returns have ``lkr_waited`` = 1. The last return of a round is on ``lkr_valid`` no later than 14 cycles after the round's first request, or 15 when a table operation falls in between. Every kind 1 record carries the sequence number and window of the first round, also for a return that arrives after the port has registered the second. ``ROUNDS_DONE`` advances once for each round, and ``LAT_ROUNDS`` counts a round exactly when none of its returns waited
   * - Write against lookups (grant in the write cycle)
     - Ports 0 and 1 decode aligned rounds whose X lookups all read one word A that holds tag T1. Write A with tag T2 through ``TABLE_WDATA`` and repeat the run with the start of the APB transfer moved by one core cycle each time, over 32 positions, so that the bank write falls in each cycle of the rounds' grants. Let w be the cycle in which the banks' write enable is asserted
     - No lane of any port has a credit pulse in cycle w + 1. Each return of A whose grant cycle g is before w holds the old word (tag T1) on ``lkr_data``, and each with g after w the new word (tag T2). Heads held in cycle w return with ``lkr_waited`` = 1
   * - Credit accounting (credit sent twice, credit lost)
     - The held-off lane case, and a core reset in mid-traffic followed by decoding again, with the testbench's request lists cleared by the reset
     - The credit rule holds on every lane throughout, and every lane is back at 0 open requests when traffic stops
   * - Return order (grant of an entry behind the head)
     - The held-off lane case, in which consecutive grants of a lane can go to different banks
     - Each return holds the word of the oldest open request of its lane
   * - Waited bit (bit never set)
     - The workload run with staggered board phases, then the held-off lane case
     - Staggered rounds return every lookup 4 cycles after its request with ``lkr_waited`` = 0, ``LAT_MAX`` is 10 and ``LAT_ROUNDS`` counts them. Aligned rounds set ``lkr_waited`` on every late return
   * - Read-back against lookups
     - Write ``TABLE_READ`` for bank 0, then bank 3, while the west ports decode aligned rounds
     - ``TABLE_RDATA`` holds the stored word. No lane receives a return that it did not request
   * - Table write stream (second finding and the stuck write)
     - Back-to-back ``TABLE_WDATA`` transfers as fast as the APB allows while all eight boards send aligned rounds
     - No round is lost, each round completes, and every return meets the bound of the held-off lane case

Failing copies
--------------

To confirm that the checks can fail, a protocol fault was planted in a copy of each model under ``build/model/``. Every copy failed as listed, with the number of steps in its error trace, and none of the faults is kept in ``model/``. The pipeline copies were run with rounds at least 15 cycles apart. A spacing of 14 only adds behaviours, so each of them fails at 14 as well, with a trace no longer than the one listed; this was derived, not run.

.. list-table::
   :header-rows: 1
   :widths: 12 42 32 14

   * - Model
     - Planted fault
     - Reported
     - Trace steps
   * - Messages
     - A grant sends two credits
     - Credit sum invariant
     - 4
   * - Messages
     - Grants on bank 1 send no credit
     - Credit sum invariant
     - 6
   * - Messages
     - Lookups are granted while a write is pending
     - Lookup granted in the write cycle
     - 5
   * - Messages
     - The allocator takes the newest queue entry instead of the head
     - Return out of order
     - 10
   * - Messages
     - The table write never completes
     - Deadlock
     - 17
   * - Messages
     - The table write reaches bank 0 only
     - Word that the grant order does not allow
     - 10
   * - Pipeline
     - A table write leaves the banks free for lookups
     - Bank given a lookup and a table operation in one cycle
     - 6
   * - Pipeline
     - The partition counts each credit twice
     - Credit sum invariant
     - 8
   * - Pipeline
     - The allocator takes the newest queue entry instead of the head
     - Return out of order
     - 11
   * - Pipeline
     - ``lkr_waited`` is never set
     - Unwaited return off the fixed latency
     - 11
   * - Pipeline
     - The table write reaches bank 0 only, with the invariant that the banks agree taken out
     - Word that the grant order does not allow
     - 9

The findings came from copies with changed limits. The pipeline model with a bound of 15 (14 without table operations) fails at the held-off lane, at a round spacing of 14 as at 15, and with overlap forbidden it fails with the counterexample of the first finding. With table writes allowed in every cycle it fails as the second finding describes.

Limits of the models
--------------------

The models cover one side at the smallest size at which lookups meet, and leave out the following.

* Full size. Four ports and eight lanes on four banks were not model-checked, and the full-size bounds above are derived.
* ``NUM_HASH`` of 3 or 4, which gives fewer lookups a lane in each round.
* More than one table operation in a round, and the table stream outside the changed copy.
* Bursts of more than 7 lookups in the message model.
* Table contents beyond the version of two words, and SEC-DED.
* Core reset, link reset and changes of ``decode_en`` during traffic.
* The configuration bus and the log stream.
