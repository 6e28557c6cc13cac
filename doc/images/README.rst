======
Images
======

The pictures here are drawn by ``make doc-images`` (``flow/image.tcl``)
from the layouts of run r12: ``obj_tile`` and ``spectral`` routed in the
base outline and ``obj_tile`` in the revised outline (``final``), and the
top after its clock tree (``cts``), since the top is not routed clean yet.
The top shows the partitions as their abstracts, so its own cells, which
stand in the hub and the corridor, are too small to see at this scale.
