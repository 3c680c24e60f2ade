# M7 STRAPS
# M7 straps run over the whole die and land on the partitions' M6 pins. The
# partitions' grid has no straps of its own: with M7 straps there, each
# partition and its straps formed an island that the core grid's straps did
# not reach. The via arrays between M6 and M7 need a cut pitch of 78 nm, since
# the default 34 nm spacing breaks the V6 rule.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# BLOCK PINS
define_pdn_grid -macro -name blocks -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.078 0.078}
