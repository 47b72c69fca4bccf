Mirrored slices off the track grid (top-1)
==========================================

The south row of slices is placed MX, so that its west and east pins, at the
south ends of the slice, face the spine like those of the north row.

What failed
-----------

The first top run stopped in macro placement::

  [ERROR MPL-0005] Couldn't align pin u_slice4/blk_e[10] from the RightWayOnGridOnly layer M6 with the track-grid.

The slice's west and east pins are on M4 (tracks at 0.012 um, pitch 0.048 um)
and M6 (0.016 um, pitch 0.064 um). Mirroring about the x axis maps a pin at
height y to H - y, so a mirrored slice needs y0 + H = 0.024 (mod 0.048) for
its M4 pins and y0 + H = 0.032 (mod 0.064) for its M6 pins. Both moduli are
multiples of 0.016 um, and the two conditions differ by 0.008 um modulo
0.016 um, so no position y0 meets both. The kit's 4 nm offset between the M4
and M6 grids changes sign under the mirror.

Fix
---

Both levels take their tracks from ``flow/tracks.tcl``, which is the kit's
grid with M6 moved to the same 0.012 um offset as M4. With equal offsets, a
mirrored slice lands on the top's tracks whenever y0 + H = 0.024 (mod 0.192),
and place_macro finds that position itself. The slice was placed again with
the new tracks (slice-3) and its views written anew.

After the fix every slice was placed on track::

  Macro: u_slice3 at (593.856, 144.960) R0
  Macro: u_slice4 at (20.016, 8.934) MX

The spine between the rows is 23.976 um, 24 um less the snap.

Not checked
-----------

The moved M6 grid is not yet through detailed routing and DRC at either level.
