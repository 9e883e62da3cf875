.. ===========================================================================
.. mutants.rst : mutant runs of the testbench
.. ===========================================================================

############################
Mutant runs of the testbench
############################

The sign-off tool draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 26 and 14 of them. The first run, on the
11-run bench of commit c207245, passed with five survivors:

.. code-block:: text

   survivor 10 (all): rtl/gbv_scorer_compressor.sv:51: ... level_rows[6987] stuck at 0
   survivor 11 (all): rtl/gbv_scorer_multiplier.sv:20: ... u_jitter.partial[309] stuck at 0
   survivor 25 (all): rtl/gbv_hash.sv:54: u_hash.signature[0] inverted
   survivor 99 (control): rtl/gbv_arrival.sv:29: bit 0 of a constant inverted in 'if (rst) begin'
   survivor 105 (control): rtl/gbv_config.sv:94: u_config.now_next[18] inverted

Three got better tests in commit a2439b1. A new ``scoring`` run drives the
scorer's products with repeated loss bursts and catches survivor 10 (R16
694 against the model's 673). Its jitter streams at eight clock rates
catch survivor 11, which needs a rate of 2 kHz, where bit 15 of
``floor(65536 / rate)`` is set, and a moderate jitter (R16 1360 against
1355). The ``config`` run now ages contexts at tick shifts 13 to 25, which
puts counter bits 13 to 28 into the tick and catches survivor 105 (an
interim report where the model gives a final one).

The sign-off of run a9 (signoff 1.6d, commit 616d44c) reports the same two
survivors, the second under the number 98 with the same mutation (bit 0 of
a constant inverted in 'if (rst) begin' at rtl/gbv_arrival.sv:29, in the
logic of u_arrival.p3_packet). The release run r1's sign-off of revision A
(commit 1000986) reports the same two survivors under the numbers 25 and
98.

The two survivors left cannot change an output. Each argument below was
worked through on the RTL, and both mutants were run on all 12 runs, which
passed. The tool's own proof reports both as not equivalent in the first
frame, which was not investigated further.

* Survivor 25 inverts bit 0 of the tag signature. The signature is used
  only to compare against stored tags and as the tag written at
  allocation, so every stored tag carries the same inversion that it is
  compared with. A tag half that was never written matters only behind a
  set valid bit, and only the allocation that writes it sets that bit.
* Survivor 99 sets the reset value of the arrival pipeline's P3 valid bit.
  It adds clock edges to three data registers only during reset and at the
  first two edges after it. Those registers are read only by a packet in
  P5, and the first packet after reset reloads all three at its own P3 and
  P4 edges.

=====================  ================  ================
Run                    All modules       Control logic
=====================  ================  ================
11 runs, c207245       caught 27 of 30   caught 18 of 20
12 runs, a2439b1       caught 29 of 30   caught 19 of 20
=====================  ================  ================
