# spares that the change of release 1.4 puts to use, one instance a line. The checks that leave spares out count
# these as design cells when SPARES_USED names this file
spare_g56_flop0
spare_g56_ao22
