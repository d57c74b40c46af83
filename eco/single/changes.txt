# Release 1.4: the single-issue setting, as a metal-only change to release 1.3's layout.
# Each edit is commented with the RTL signal that it implements (eco/single/rtl.patch). The nets of the layout that
# the new logic reads, and the net where it joins the old, were found by scripts/eco_cones.py (make single-cones);
# doc/integration.rst, Release 1.4 ECO, gives the steps. A spare pin that no edit names stays on its group's tie net.
#
# Existing nets read, by function (w<k> is bit k of the decode stage's instruction word):
#   _019407_            ~(decode_valid & w31 & ~w29)
#   net1473             w30             _005179_   w28        net2528   w27 | w26
#   _005176_            w25             _005175_   w24        net6600   ~w32 (~scalar[0])
#   net5963             reset           _016625_   the issue stage's pair decision, before it is taken in
#   _013135_            decode_phase's output, the scan hop into decode_valid

# issue_write = config_valid & (decode_word[27:24] == 4'd2), in group 18 beside the decode stage
net eco_write_a
join spare_g18_nor2 A _019407_
join spare_g18_nor2 B net1473
join spare_g18_nor2 Y eco_write_a              # decode_valid & class 8 (w31 & ~w30 & ~w29), first part
net eco_write_b
join spare_g18_oai21 A1 _005179_
join spare_g18_oai21 A2 net2528
join spare_g18_oai21 Y eco_write_b             # ~w28 & ~w27 & ~w26 (B stays high: a two-input NOR)
net eco_write_c_n
join spare_g18_nand2 A eco_write_a
join spare_g18_nand2 B eco_write_b
join spare_g18_nand2 Y eco_write_c_n           # ~(config_valid & ~w27 & ~w26)
net eco_write_d
join spare_g18_aoi21 A1 eco_write_c_n
join spare_g18_aoi21 A2 eco_write_c_n
join spare_g18_aoi21 B _005175_
join spare_g18_aoi21 Y eco_write_d             # config_valid & ~w27 & ~w26 & ~w24 (A1 = A2: a two-input NOR)
net eco_issue_write
join spare_g18_ao22 A1 eco_write_d
join spare_g18_ao22 A2 _005176_
join spare_g18_ao22 B1 spare_g18_lo
join spare_g18_ao22 B2 spare_g18_lo
join spare_g18_ao22 Y eco_issue_write          # issue_write (B1 and B2 low: a two-input AND)

# issue_single register, in group 17: reset ? 0 : (issue_write ? scalar[0] : issue_single)
net eco_issue_write_n
join spare_g17_nand2 A eco_write_d
join spare_g17_nand2 B _005176_
join spare_g17_nand2 Y eco_issue_write_n       # ~issue_write
net eco_issue_single_n
join spare_g17_flop0 QN eco_issue_single_n     # ~issue_single, the register's only output
net eco_single_hold_n
join spare_g17_ao22 A1 eco_issue_write
join spare_g17_ao22 A2 net6600
join spare_g17_ao22 B1 eco_issue_write_n
join spare_g17_ao22 B2 eco_issue_single_n
join spare_g17_ao22 Y eco_single_hold_n        # ~(issue_write ? scalar[0] : issue_single)
net eco_issue_single_d
join spare_g17_oai21 A1 net5963
join spare_g17_oai21 A2 eco_single_hold_n
join spare_g17_oai21 Y eco_issue_single_d      # the register's D: ~(reset | hold_n) (B stays high)
join spare_g17_flop0 D eco_issue_single_d
join spare_g17_flop0 CLK clknet_leaf_154_clk   # the free-running clock, on the decode stage's leaf
join spare_g17_flop0 SE net376                 # scan enable, from the decode stage's branch of its tree
join spare_g17_flop0 SI _013135_               # scan chain: decode_phase, then issue_single,
join u_cracker.decode_valid$_SDFFE_PP0P_ SI eco_issue_single_n   # then decode_valid

# single, carried to the issue stage by three repeaters in groups 17, 32 and 47
net eco_single_n_1
join spare_g17_buf0 A eco_issue_single_n
join spare_g17_buf0 Y eco_single_n_1
net eco_single_n_2
join spare_g32_buf0 A eco_single_n_1
join spare_g32_buf0 Y eco_single_n_2
net eco_single_n_3
join spare_g47_buf0 A eco_single_n_2
join spare_g47_buf0 Y eco_single_n_3

# pair_alone = pair_busy || single. The pair decision _016625_ is the output of _051675_ (OA332: (A1 | A2 | A3) &
# (B1 | B2 | B3) & (C1 | C2)), whose latest input is C2. ~single is ANDed into the A group, which arrives earlier, so
# that _016625_ becomes _016625_ & ~single with no gate added on its latest path
net eco_pair_a1
join spare_g56_ao22 A1 _016598_
join spare_g56_ao22 A2 eco_single_n_3
join spare_g56_ao22 B1 spare_g56_lo
join spare_g56_ao22 B2 spare_g56_lo
join spare_g56_ao22 Y eco_pair_a1              # A1 & ~single (B1 and B2 low: a two-input AND)
join _051675_ A1 eco_pair_a1
net eco_pair_a23_n
join spare_g56_nand2 A _016624_
join spare_g56_nand2 B eco_single_n_3
join spare_g56_nand2 Y eco_pair_a23_n          # ~(A2 & ~single)
net eco_pair_a23
join spare_g56_inv0 A eco_pair_a23_n
join spare_g56_inv0 Y eco_pair_a23             # A2 & ~single, for A2 and A3, which share a net
join _051675_ A2 eco_pair_a23
join _051675_ A3 eco_pair_a23
