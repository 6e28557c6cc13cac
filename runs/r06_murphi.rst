===================================
r06: Murphi models of the scheduler
===================================

``make model`` at commit c177508, Rumur with four threads.

==================  ===================================  ==========  =====  ========
run                 size                                 states      time   result
==================  ===================================  ==========  =====  ========
messages            4 positions, every order and delay   27,399,638  134 s  no error
cycles-frames       3 positions, frames in any cycle,    8,101,793   131 s  no error
                    sweep starts
cycles-positions    4 positions, frames in any cycle     14,867,612  257 s  no error
==================  ===================================  ==========  =====  ========

A fourth size, four positions with sweep starts and factors written in any
cycle, had not finished after 20 minutes and was stopped. It is not a pass,
and the documents of the models say what the smaller sizes leave out.

While the message model was written it found one real fault of the plan's
scheduler: an F2 could start while the drop of the position before it was
still on its way to the amplitude store, so the frame count still held the
dropped frame and F2 took it. The scheduler now waits 8 cycles after a
drop before it looks at the count, and each position carries a frame ticket
in arrival order. The sequence (0, 0) with sweep start, (128, 0), (250, 0)
dropped, (0, 128) with the last flag, and the fourth frame 5,000 cycles
late, is kept as a test case in the models' notes.

Copies of the models with one rule weakened each fail as the review
predicted: release on the predecessor's write only deadlocks (L1), no
hand-over of a dropped last flag deadlocks (L5), no hold after a last flag
gives a wrong probe version (L5), and I2 that does not wait for the next
gather reads the probe in mid-update.
