Run 012: where release 1.1's power goes
=======================================

Release 1.1's final netlist (the routed database of run 011's clean checkout, ECO 1 included) was run through the
sign-off command's power check alone, with its own output folder::

    signoff run signoff/pfp_chip_eco1.toml --only power --out build/signoff/run012_power

It reproduced the signed-off figure, 61.428 mW on ``test=workload`` from 30 to 55 us at the typical corner. The
table by unit below is the output of ``checks/power_units.py`` on that run's ``power/instances.tsv`` and the final
netlist, and the load shares are the output of ``checks/load_share.py`` on release 1.1's RTL with the locked
testbench. Both tables are generated and copied here unchanged.

By class
--------

=============  ========
class          mW
=============  ========
sequential       25.149
macro            18.129
clock             9.564
pad               5.655
combinational     2.931
total            61.428
=============  ========

Of the 4.28 mW of ``rec_clk``'s pad and the 18.1 mW of the SRAMs, nothing follows the clock alone. The
sequential class is mostly clock pins: the 2,231 flops whose data did not move in the window draw a median of
5.15 uW each, and we estimate 22.0 of the 25.1 mW as drawn with Q unchanged. The sign-off command counts a flop's
unconditional clock-pin energy on top of its conditional entries, about twice the Liberty's own 2.55 uW a flop at
120 MHz, so a closed gate saves about twice what the Liberty alone suggests. The clock class is 6.44 mW of leaf
cells and 3.12 mW of trunk.

By unit
-------

A register or macro belongs to the unit its name starts with, a clock cell is shared among the units of the clock
pins below it by count, and an unnamed cell belongs to the unit whose registers its output reaches first.

======================  =====  ========  ========  =============  ==============  ========  =======  ========  =======
row                     flops  flops mW  comb. mW  clock leaf mW  clock trunk mW  macro mW  pads mW  total mW  share %
======================  =====  ========  ========  =============  ==============  ========  =======  ========  =======
u_env_detect              752     4.079     0.397          0.989           0.445     0.000    0.000     5.911      9.6
u_lsq_solver              820     3.978     0.266          1.101           0.541     0.000    0.000     5.886      9.6
u_bank_res_sum             64     0.394     0.297          0.101           0.040     2.931    0.000     3.764      6.1
u_bank_env_sq              64     0.360     0.022          0.096           0.038     3.242    0.000     3.759      6.1
u_bank_env_sum             64     0.362     0.040          0.098           0.040     3.216    0.000     3.755      6.1
u_bank_count               64     0.332     0.016          0.098           0.039     3.179    0.000     3.665      6.0
u_bank_res_sq              64     0.354     0.016          0.099           0.044     2.860    0.000     3.372      5.5
u_replay                  318     1.889     0.717          0.429           0.220     0.000    0.000     3.255      5.3
u_mbist                   317     1.665     0.014          0.419           0.196     0.000    0.000     2.294      3.7
u_regress_acc             253     1.250     0.159          0.337           0.167     0.000    0.000     1.913      3.1
u_profile_res_sum         202     1.252     0.158          0.263           0.120     0.000    0.000     1.793      2.9
u_reg_file                247     1.259     0.001          0.319           0.150     0.000    0.000     1.728      2.8
u_profile_env_sq          203     1.177     0.094          0.262           0.115     0.000    0.000     1.649      2.7
u_edge0                    32     0.163     0.081          0.052           0.020     1.318    0.000     1.633      2.7
u_edge1                    32     0.173     0.005          0.055           0.024     1.309    0.000     1.566      2.5
u_profile_res_sq          202     1.058     0.053          0.270           0.147     0.000    0.000     1.529      2.5
u_profile_env_sum         202     1.107     0.030          0.256           0.119     0.000    0.000     1.512      2.5
u_profile_count           203     1.052     0.006          0.267           0.119     0.000    0.000     1.444      2.4
u_fe_capture              177     0.679     0.242          0.222           0.191     0.000    0.000     1.334      2.2
u_pulse_queue             189     0.902     0.006          0.246           0.118     0.000    0.000     1.271      2.1
u_record_port              78     0.411     0.135          0.110           0.044     0.000    0.000     0.699      1.1
u_record_ring              96     0.449     0.003          0.126           0.060     0.000    0.000     0.638      1.0
u_ring                     65     0.297     0.002          0.103           0.044     0.073    0.000     0.520      0.8
u_sample_fifo_rd           38     0.238     0.086          0.049           0.032     0.000    0.000     0.404      0.7
u_core (own)               35     0.181     0.084          0.046           0.019     0.000    0.000     0.329      0.5
u_status_out                9     0.047     0.001          0.012           0.005     0.000    0.000     0.065      0.1
u_clock_reset               6     0.030     0.000          0.017           0.012     0.000    0.000     0.059      0.1
u_spi_target              108     0.003     0.000          0.003           0.008     0.000    0.000     0.014      0.0
u_edge_store                2     0.008     0.000          0.003           0.001     0.000    0.000     0.012      0.0
u_scan_tap*                 0     0.000     0.001          0.000           0.000     0.000    0.000     0.001      0.0
pads                        0     0.000     0.000          0.000           0.000     0.000    5.655     5.655      9.2
fill and antenna cells      0     0.000     0.000          0.000           0.000     0.000    0.000     0.000      0.0
total                    4906    25.149     2.931          6.444           3.120    18.129    5.655    61.428    100.0
======================  =====  ========  ========  =============  ==============  ========  =======  ========  =======

Register load in the window
---------------------------

A cycle counts as active for a unit when at least one of its registers takes a new value.

==================  =========  ======================  ====================  ===============
unit                registers  cycles with a change %  registers changing %  most in a cycle
==================  =========  ======================  ====================  ===============
u_record_port              78                   100.0                  3.58               48
u_sample_fifo_rd           38                   100.0                 23.54               22
u_env_detect              751                    94.4                 10.90              168
u_fe_capture              176                    83.3                  4.48               21
u_profile_env_sq          202                    71.9                 14.87               66
u_profile_env_sum         202                    71.9                  9.00               44
u_regress_acc             252                    66.7                  4.91               34
u_profile_count           202                    65.3                  2.86               22
u_replay                  318                    65.2                 16.73              145
u_profile_res_sum         202                    59.7                 24.30              165
u_profile_res_sq          202                    58.2                  7.03               40
u_bank_env_sq              64                    55.9                  8.22               19
u_bank_env_sum             64                    55.8                  4.49               12
u_bank_res_sq              64                    53.3                  4.08               10
u_bank_res_sum             64                    52.8                 13.10               32
u_edge1                    32                    27.7                  5.64               16
u_edge0                    32                    25.6                  5.06               16
u_lsq_solver              817                    20.8                  1.47              150
u_pulse_queue             189                    10.3                  0.27               20
u_status_out                9                     7.5                  1.67                4
u_record_ring              96                     4.2                  0.23               24
u_bank_count               64                     1.7                  0.10               11
u_edge_store                2                     1.7                  0.83                1
u_reg_file                247                     1.7                  0.02               12
u_ring                     64                     0.8                  0.18               22
u_clock_reset               6                     0.0                  0.00                0
u_core (own)               35                     0.0                  0.00                0
u_mbist                   317                     0.0                  0.00                0
u_spi_target              107                     0.0                  0.00                0
all core registers       4896                   100.0                  6.54              619
==================  =========  ======================  ====================  ===============

What it decided
---------------

The pads and SRAMs are fixed by the function, so the 7.43 mW cut must come from flops and the tree. The units
whose registers are idle in most cycles of the busy stretch are the memory BIST (never), the register file (1.7%),
the pulse queue (10%), the record ring (4%), the solver (21%) and the edge SRAM read registers (26 to 28%), with the
replay pipeline at 65%. An ideal gate on every unit, enabled exactly on its active cycles, would save 14.8 mW before
the cost of the gates. The detector, the regression sums, the bank pipelines and the sample FIFO change in 58 to
100% of cycles and were left ungated. The savings table of the plan (Low-power release, Savings by unit) is sized
from these figures.

Not run: the tables rest on the typical corner only, as the limit asks, and the load share was measured on the RTL,
not on the routed netlist. Unnamed combinational cells are attributed by rule.
