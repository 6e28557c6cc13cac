======
Images
======

The pictures here are drawn by ``make doc-images`` (``flow/image.tcl``)
from the routed layouts (``final``). The revised top is from run r17;
the base top and ``spectral`` in the revised outline are from run r16;
``obj_tile`` in both outlines and ``spectral`` in the base outline are from
run r14, whose layouts r15 to r17 rebuilt unchanged. The top shows the partitions as their
abstracts, so its own cells, which stand in the hub and the corridor, are
too small to see at this scale.
