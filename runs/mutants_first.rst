First mutant run
================

``signoff run signoff/pavia_tex.toml --only mutants`` on the tree of commit
ff35ed4 (14 minutes at six jobs):

::

   FAIL  mutants      1 of 2 items passed, 825 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

The control-logic draw passed. The survivors of the whole draw and of the
control draw were a reset of the banks' valid bits, the set and way compare
of a fill's valid bit, the SRAM read-data hold flag of ``tex_desc``, the
busy term of ``desc_idle``, the head pointer update of a wait list, bit 14 of
``reg_rdata`` after the front end's reset, and one mutant in the behavioural
model of the descriptor SRAM.

The macro models were taken out of the draw (``[[mutants.keep]]``), because
they are not design RTL. Each other survivor gets a better test; the RTL is
not changed for them. The results of that work are in the README's table.
