Mutant survivors
================

Sign-off draws 30 mutants over the whole RTL and 20 more in control logic,
and the testbench must catch 26 and 14 of them. On the frozen RTL (commit
332a9fe) four survive: three of the 30 and one of the 20. The draw depends
only on the RTL text, so sign-off pass 3 and every later run with the default
seed give the same four. Each of them was read against the RTL, and none of
them changes a port in a run that keeps to the interface note, so no
test can catch them. They are argued below, and no bench change was made for
them.

The run was ``signoff run signoff/dmt_tx.toml --only mutants -j 3`` (5 min
52 s wall time on three threads, 351 s in the check itself):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 351 s
   note: survivor 2 (all): rtl/dmt_trellis_framer.sv:167: u_trellis.u_framer.phase[0] stuck at 0 in 'if (word_sof) begin', in the logic of u_trellis.u_framer.fill_closed (Yosys's $eq, pin A, bit 0 of 2)
   note: survivor 12 (all): rtl/dmt_tone_port.sv:22: 'active ? walk_en : host_en' stuck at 1 in 'if (!slice_rst_n) begin', in the logic of u_tone_1.en_q
   note: survivor 25 (all): rtl/dmt_mapper.sv:151: u_mapper.split_valid is never reset
   note: survivor 107 (control): rtl/dmt_ext.sv:131: 'phase == 2'd0' stuck at 1, in the logic of u_ext.bank_read

======  ===================================  ================================  ===========================================
Mutant  Place                                Change                            Why no run sees it
======  ===================================  ================================  ===========================================
2       ``dmt_trellis_framer.sv`` line 167   the ``PHASE_DATA`` compare also   state code 3 is never reached
                                             matches code 3
12      ``dmt_tone_port.sv`` line 22,        RAM enable of tone table 1        extra reads whose data nothing takes
        ``u_tone_1``                         stays high
25      ``dmt_mapper.sv`` line 151           ``split_valid`` loses its reset   cleared at the first edge inside a reset
107     ``dmt_ext.sv`` line 131              drain bank read in all three      the same word is read three times
                                             cycles of an even sample
======  ===================================  ================================  ===========================================

Survivor 2
----------

The mutated cell is the compare of ``phase`` with ``PHASE_DATA`` (2'b10) in
the word assembly of the framer port. With bit 0 stuck at 0 it also matches
code 3, which ``phase_t`` leaves unused. ``phase`` is reset to
``PHASE_IDLE`` and loaded only from ``phase_next``, which is either
``phase`` or one of the three named codes, so code 3 never occurs in
functional mode. Only a scan shift could load it, and functional mode starts
from a reset. Sign-off's proof found no difference in eight time frames and
stopped there, so the mutant counts as a survivor and not as proved.

Survivor 12
-----------

``en_q`` of the slice ``u_tone_1`` stays high whenever the slice is out of
reset. ``we_q`` is unchanged and rises only with ``tone_host_en``, so no
extra write happens, and the RAM only reads ``addr_q`` in every cycle of
``clk_front``. Both readers take the data at fixed points:

- The trellis walk uses ``row_word`` only where ``read_valid`` marks it, three
  cycles after ``walk_en``, and that read comes from the same edge and address
  as before.
- The register port takes ``tone_word`` in the fourth cycle after
  ``tone_host_en``. The extra read one cycle after the real one has the same
  address, because ``access_addr`` holds for the whole access.

Only the RAM's activity changes. Sign-off sets such a mutant aside as reads
that no output uses, but did not do so for this one.

Survivor 25
-----------

Without its reset, ``split_valid`` keeps its value until the next edge of
``clk_front``. Every clock gate is switched on by the core reset, so
``clk_front`` runs during a reset, and ``pair_valid`` is held low by it, so
the first edge inside the reset clears ``split_valid``. Meanwhile
``point_valid`` and the valid bits after it are held in reset, and the data
registers that the stale ``split_valid`` may load at that edge are used only
with ``point_valid``. A core reset is held for at least 60 ns with both
clocks running (interface note, section Resets), which is more than six
``clk`` cycles, so the mutant shows only for a reset that contains no clock
edge. The testbench starts every run from random initial values (Verilator's
unique initial values), and no run differed.

Survivor 107
------------

``bank_read`` stays high in all three cycles of an even sample instead of the
first. ``read_address`` and ``return_slot`` take the same values in those
cycles, because ``sample_count`` and ``drain_buffer`` do not change within a
sample, so the drain bank reads the same word three times. The drained buffer
is not written while it drains, and the last extra read of a symbol comes
before the buffer changes role at the next boundary, so ``bank_word`` takes
the same word at stage 3. The tail after a disable reads no bank. The bank
port's check that no request reaches an idle bank did not fire in any run.

Port traces
-----------

To back the four arguments with more than the bench's pass, each change was
made by hand in a copy of the RTL (the ``PHASE_DATA`` item also listing
code 3, ``en_q`` of ``u_tone_1`` tied to 1, the reset of ``split_valid``
removed, and ``bank_read`` without its phase term). Each copy was built with
the sign-off bench's Verilator options and a bound module that hashes
``frm_ready``, ``smp_valid`` and ``smp_data`` at every edge of ``clk`` and
``reg_ack`` and ``reg_rdata`` at every edge of ``reg_clk``. In all eleven
runs, each copy gave the same hashes as the unchanged RTL and passed. A
control copy whose ``bank_read`` uses phase 1 changed the hashes in every run
but ``idle`` and failed those ten runs, so the hashes do see a change at the
ports. The copies and the hash module stay in the build folder and are not
part of the repository.

Results
-------

=================================  ============  ================  ===========
Run                                Caught (30)   Caught (control)  Wall time
=================================  ============  ================  ===========
Before the swap window check       27            19 of 20          5 min 52 s
With the swap window check         27            19 of 20          5 min 44 s
Register port mend, alone          28            19 of 20          337 s in the check
Release 1.3 run, stepping A        27            19 of 20          in the sign-off run
Release 1.3, stepping C at 40f139e 28            19 of 20          in the sign-off run
=================================  ============  ================  ===========

On the RTL with the register port's reset mend (commit 3319c9e), sign-off
1.6d drew the same mutants. Alone (``make mutants NUM_CORES=3``, 337 s in
the check) it proved mutant 2 equivalent and replaced it: 28 of 30 caught,
19 of 20 in control logic, survivors 12, 25 and 107. In the release 1.3 run
of ``make signoff``, on a loaded machine, mutant 2 was not proved and stays a
survivor: 27 of 30 and 19 of 20, the same four survivors as before (A and
B). C's sign-off run at 40f139e proved mutant 2 again: 28 of 30.

The first two runs drew the same mutants and left the same four survivors. Two
control mutants are replaced as proved equivalent in both. Mutant 104
(``drain_go`` stuck at 1) was caught in the ``saturation`` run both times,
first as a hang and then as a failure. That run did not change, and the
difference was not looked into.

Open:

- The four survivors stay survivors in sign-off (mutant 2 only where its
  proof does not finish, as in A's and B's release 1.3 runs). The arguments above and the
  port traces cover the eleven runs of the testbench. The project ran no
  formal proof of equivalence; sign-off's own proof settled only mutant 2,
  in the run alone and in C's sign-off run.
- The hand-made copies follow the mutant descriptions and are not sign-off's
  own mutated netlist.
