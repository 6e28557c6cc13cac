======
Images
======

The pictures here are drawn by ``make doc-images`` (``flow/image.tcl``)
from the routed layouts (``final``) of run r13: the top, ``obj_tile`` and
``spectral`` in the base outline and ``obj_tile`` in the revised outline.
The top shows the partitions as their abstracts, so its own cells, which
stand in the hub and the corridor, are too small to see at this scale.
