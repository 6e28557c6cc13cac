================================
r04: first bench on the full RTL
================================

The ten runs of the top-level bench on the whole RTL (commit 6d58d73 with
the scheduler and bench then in the working tree), in Verilator 5.046, seed
1, ``clk`` at 0.7407 ns and ``reg_clk`` at 5 ns.

==================  ======  ====================================
run                 result  figures
==================  ======  ====================================
workload            pass    cycles_per_position 2048, lanes 8
overlap_chain       pass    release_cycles 13
batch_sweep         pass
out_of_range        pass
misframed           pass
load_readback       pass
reset_reg_odd       pass
reset_reg_open      pass
reset_core          pass
reset_load          pass
==================  ======  ====================================

Every case run compares all 16,384 object words and 1,024 probe words after
unload with the model's vectors, bit for bit. The ten runs took about 12 s
together after a 3.5 minute build.

The first workload run printed 1,584 cycles a position: ``POSITION_PERIOD``
holds the interval between the last two positions, and the last position
carries the last flag, so its I2 does not wait for a successor. The bench
now reads the register when the second-to-last position has been written,
which gives the steady-state interval of 2,048 cycles.
