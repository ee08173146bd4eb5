Surviving mutants (bank-r3, top-r12 to bank-r5, top-r14)
==========================================================

The whole sign-off runs of bank-r3 and top-r12 left seven mutants alive, all
within the bars. Each got a better test, which was run once on a copy of the
RTL with the mutation applied and seen to fail there
(tests/cases/bench_mutants_bad.sh repeats this):

==========  =========================================  ======================================  ======================================================
survivor    mutation                                   new test                                failure on the mutated copy
==========  =========================================  ======================================  ======================================================
91, bank    ``r_valid`` not reset                      partition bench tests/unit/ocm_bank_tb  ``no response to op 1 loaded at edge 20``
13, bank    ``flip[17]`` of entry 2 inverted           second upset after a correction, unit   ``2860 of 14342 checks FAIL``
20, top     client 2 never older than the engine       merge run: held read beside config      ``client 2 answered 6 cycles after the merge ..., expected 5``
95, top     ``u_bank1.response_rst_n`` stuck at 1      reset_clk run: ``rst_n`` mid-merge      ``read of 0xfc1 ... data differs from the reference``
103, top    ``restore_previous`` inverted              reset_clk run: command timing           ``ready changed 2 cycles after a restore and 1 after``
110, top    scrubber ignores ``scrub_accept``          scrub run: scrub reads beside configs   ``scrub reads 43 cycles apart beside config reads``
113, top    arbiter 1's ``bank_req_valid`` not reset   none                                    unobservable, below
==========  =========================================  ======================================  ======================================================

The partition bench is an extra bench of the partition's sign-off, because the
top never reads the partition's ``rsp_valid`` and the top-level bench may not
look inside the design. Extra benches do not count at a release.

In the release runs bank-r5 and top-r14 the partition caught 29 of 30 mutants
and 20 of 20 control mutants, and the top 30 of 30 and 19 of 20. Two
survivors remain, and no port can show either:

* Survivor 13 inverts bit 17 of the correction that entry 2's check applies
  to its stored word. Every write reaches an entry through the encoder, so the
  stored word is always a codeword and the correction is zero. The mutant
  keeps a single error at bit 17, which the check still corrects on every
  read, so steering, ``OP_CFG_READ`` and ``rsp_entry_error`` are unchanged.
  Only an upset of a flop inside the partition shows it, which no input and no
  SRAM fault of the bench can cause. The unit bench, which upsets the stored
  word directly, catches it.
* Survivor 113 leaves arbiter 1's ``bank_req_valid`` set for one cycle after
  the synchronized reset first falls. The partition samples that cycle while
  its own registered copy of the reset is still low, so ``b_valid`` is
  cleared and the captured request is dropped. ``bank_req_valid`` feeds
  nothing else. This holds for any reset length, including power-up.

Release 1.0.1 (bank-r6, bank-r7, top-r18 to top-r20)
----------------------------------------------------

The mutants are drawn as in 1.0, and the same two survivors remain. In the
partition's run of the release build (bank-r7), one more control mutant
survived, which bank-r5 and bank-r6 had set aside by the sign-off's rule for
mutants that change only a RAM's idle pins or unused reads:

* Survivor 108 holds ``m_read`` at 1. ``m_read`` is only the enable of the
  clock gate in front of ``r_data`` and ``r_syndrome``, which then capture on
  every cycle. Every reader of those registers (the response data and status,
  the BIST fail flags, the merge capture and the repair decode) takes them
  only in the cycle after a read access, when ``m_read`` is 1 anyway, so the
  mutant changes the register's clock power and nothing that any port or
  later register sees. No test can catch it. The partition still passes its
  bar with 19 of 20 control mutants caught (95%), 18 of 20 by its own bench
  alone (90%).

The same RTL and the same draw gave "set aside" in bank-r6 and "survived" in
bank-r7, so the sign-off's rule does not always decide this mutant alike.
