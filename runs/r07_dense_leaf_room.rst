Run r07: room for the macro clock leaves
========================================

First attempt at the leaves of r06, before its cause was found: a hard
placement blockage beside each macro's clock pins, kept from the floorplan
until the clock tree stage frees it for the leaf (``MACRO_CLOCK_ROOM``).

- First try, the blockage placed at the halo's edge: placement stopped in
  its legality check (``DPL-0033``), because 70 end caps of the channel rows
  lay under the blockages. The rooms now come after the taps, inside the
  end caps of the row segment that the pins face.
- Second try: placement passed, but the clock tree gave the same picture
  as r06, 89.5 ps of slew at TT on ``g_load[0]...g_tag[1]`` ``wclk`` and
  leaves up to 22.6 um from their pins. The rooms of the second, third and
  sixth channels were empty after the tree, and the rows list of the tree
  database showed why: those channels had no rows at all (the slivers
  removed by the power grid, see r06). A room with no row under it can
  hold nothing.

The rooms stay in the flow for the derivative, since a leaf needs a place
in its own channel once the channel has rows and the placer fills them.
Run r08 gives every channel its rows.
