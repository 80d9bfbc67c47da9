Hang at the end of a tall strip
===============================

The first bench runs on the integrated RTL passed ten of eleven runs. The
``envelope`` run hung on its ``w_clamp`` case, a 16 by 496 strip:

.. code-block:: text

   ERROR bench, core cycle 436324: frame started in core cycle 18883 not done after 417440 cycles
   BENCH FAIL

Every output burst had been written and nothing was outstanding on either
port, but ``frame_done`` never came. Frame control waits for the fill to be
idle, and the fill is idle only when it has written every row up to
``top(last) + 48``. The window address stage dropped its retire row to the
lowest row as soon as the strip's last sample was captured, so the fill's
slot bound fell back to the strip's first row plus 128. In a strip whose
first row moves by more than 80 rows, as here, the last rows were then never
allowed, and the fill waited forever.

The specification already said that with nothing in flight the retire row
keeps its last value; the window model had found the same rule. The fix
drops the retire row only at the next ``strip_go``, which the fill combines
with the new strip's first row. After the fix all eleven runs passed, the
envelope run included, and the workload's figure stayed at 0.9608 samples
per cycle.
