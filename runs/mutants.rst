Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the testbench's runs must catch 26 and 14 of them.

.. list-table::
   :header-rows: 1

   * - Bench
     - Top, all modules
     - Top, control
     - Tile, all modules
     - Tile, control
   * - Cases from the compiler
     - 23 of 30
     - passed
     - 11 of 30
     - 17 of 20
   * - With the tags case
     - 28 of 30
     - 18 of 20
     - 12 of 30
     - 17 of 20
   * - With the random-table case
     -
     -
     - 15 of 30
     - 17 of 20

At the top, the tags case put a repeat-against-predecessor tie on state 3,
captures opening at odd offsets on state 13, capture starts from 511 to
2000 in every field and integer fields ending in every lane, and the fields
case gained decimal values of 2\ :sup:`72` and more. Two top survivors
remain. One changes the close step's reach from the in-use slots to every
state, which no output shows because selection masks the other states and
the state vector is cleared at the line end; the command's proof did not
finish on a design this large, so this rests on reading the RTL. The other
changes the tile that the rotation starts from after reset, which no record,
flag or register shows.

The tile's draw falls mostly on the NFA's candidate ordering (PREV against
SKIP against SELF at equal match starts), the skip enable in the second byte
step, one classifier bit and three control bits of the tile's pipeline. The
random-table case, checked record by record against the model in all eight
tiles, reaches 35 of the 48 states, but its captures are mostly one byte
long and few ties reach the results. Longer chains with equal match starts
and a classifier entry chosen for the surviving bit are the next tests.
