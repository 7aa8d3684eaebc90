=====================
Detection Study
=====================

1 Method
========

Every figure in this document comes from the bit-exact model in ``model/``
and nothing else. A block is normalized with Q0 = 48 and G = 4, searched by
the tree pipeline of the model (negative-lane deskew and carry across tiles
included), and its hits are read back with the default settings: threshold
2200, drift range -124 to +124 and the whole band as the channel window.

The noise of every sample is the mean of four exponential samples of mean
2,000, rounded down to a 16-bit integer, so it follows a chi-square law with
eight degrees of freedom scaled to a mean of 2,000 and a sigma of 1,000.
The exponential samples come from a 65,536-entry inverse-CDF table indexed
by a splitmix64 stream, so the noise is the same on every platform.

A tone adds a fixed amplitude to one channel in each of the 32 rows. Its
per-sample SNR is the amplitude in units of the noise sigma (an SNR of 1.5
adds 1,500 counts). A linear tone sits in the channel nearest to
c0 + D r / 31 in row r, which is what a real drifting carrier does. A path
tone follows the tree's own path for D exactly. Each block of 4,096
channels carries eight tones of one SNR and one drift, 512 channels apart,
and each table cell is 32 blocks (256 tones). A tone is detected when a hit
lies within one channel of its start channel and two of its drift.

With this noise a normalized sample has a mean near 47.5 (the shift rounds
down) and a sigma of 16 steps, so the power of a noise path has a mean near
1,520 and a sigma near 90. The threshold of 2200 lies about 7.5 sigma above
it, and a tone adds about 512 per unit of SNR.

2 Detection Efficiency
======================

Table 1 gives the percentage of linear tones detected at the default
threshold. It was made by::

    python3 -m model detect efficiency --blocks 32 --jobs 3

====  ====  ===  ====  ===  ====  ===  ===
D     0.75  1    1.25  1.5  1.75  2    3
====  ====  ===  ====  ===  ====  ===  ===
0     0     2    36    81   100   100  100
1     1     4    33    84   99    100  100
-1    0     4    36    82   100   100  100
3     0     1    11    44   86    99   100
-3    0     1    18    51   86    99   100
10    0     1    7     43   88    100  100
-10   0     0    11    49   87    99   100
20    0     0    10    43   86    100  100
-20   1     1    11    47   86    100  100
45    0     0    11    43   87    99   100
-45   0     1    5     49   88    99   100
77    0     4    34    82   98    100  100
-77   0     5    33    83   100   100  100
100   0     0    9     46   85    99   100
-100  0     2    9     44   90    99   100
110   0     0    8     40   87    100  100
-110  0     2    11    48   88    100  100
124   0     6    33    80   100   100  100
-124  0     4    30    84   100   100  100
====  ====  ===  ====  ===  ====  ===  ===

The efficiency depends on the tree drift d = ``|D| - 31s`` and not on the
shear or the sign. Where o_d(r) equals the nearest channel to d r / 31 in
every row (d = 0, 1, 2, 4, 8, 15, 16, 23, 27, 29, 30 and 31, for example
D = 77 or 124), half the tones are found at an SNR near 1.35. For the
other values of d the tree's path is one channel off the straight line in
four rows, 12.5 % of the tone is lost, and the half point moves to about
1.5. Table 2 confirms this with path tones, which every drift finds
equally. It was made by::

    python3 -m model detect efficiency --blocks 32 --jobs 3 --shape path --drift 0,-3,20,-45,100,-110

====  ====  ===  ====  ===  ====  ===  ===
D     0.75  1    1.25  1.5  1.75  2    3
====  ====  ===  ====  ===  ====  ===  ===
0     0     2    36    81   100   100  100
-3    0     2    40    84   100   100  100
20    0     4    36    82   100   100  100
-45   0     3    32    84   100   100  100
100   0     4    32    83   99    100  100
-110  0     4    32    82   98    100  100
====  ====  ===  ====  ===  ====  ===  ===

3 False Hits
============

Table 3 gives the hits found on pure noise, counted from the best path of
every start channel over 32,000 blocks of 4,096 channels (500 blocks of
262,144 channels) and scaled to one 262,144-channel block. It was made
by::

    python3 -m model detect false --blocks 32000 --jobs 3 --thresholds 2000,2050,2100,2150,2200,2250,2300,2400

=========  =====  ===============================
Threshold  Hits   Hits per 262,144-channel block
=========  =====  ===============================
2000       47603  95.2
2050       5535   11.1
2100       537    1.07
2150       56     0.112
2200       2      0.004
2250       0      below 0.006 (95 %)
2300       0      below 0.006 (95 %)
2400       0      below 0.006 (95 %)
=========  =====  ===============================

The rate falls about tenfold for every 50 of threshold. At 2200 it is about
0.004 hits per block, or one hit in roughly 250 blocks (21 s of data). A
check on 24 blocks of the full 262,144 channels gave 96.2, 12.1, 1.58 and
0.042 hits per block at 2000, 2050, 2100 and 2150, and none at 2200, which
agrees with the scaled figures. It was made by::

    python3 -m model detect false --channels 262144 --blocks 24 --jobs 3 --thresholds 2000,2050,2100,2150,2200

4 Threshold Trade-Off
=====================

Table 4 gives the efficiency for linear tones at three other thresholds,
for one exact drift (D = 0) and two that are one channel off in four rows.
It was made by::

    python3 -m model detect efficiency --blocks 32 --jobs 3 --threshold T --drift 0,45,-100 --snr 1,1.25,1.5,1.75,2

=========  ====  ===  ====  ===  ====  ===
Threshold  D     1    1.25  1.5  1.75  2
=========  ====  ===  ====  ===  ====  ===
2100       0     25   75    98   100   100
2100       45    6    43    82   100   100
2100       -100  9    43    84   100   100
2250       0     1    20    66   98    100
2250       45    0    4     22   69    97
2250       -100  0    3     25   74    97
2300       0     0    10    41   89    100
2300       45    0    2     11   49    91
2300       -100  0    0     12   52    91
=========  ====  ===  ====  ===  ====  ===

Each step of 100 in threshold moves the half point by about 0.2 in SNR and
the false-hit rate by about two decades. The default of 2200 keeps false
hits to a few per thousand blocks, far below the worst record rate that the
design carries, while it finds at least 97 % of the tones of SNR 2 at every drift.

5 Constants
===========

Q0 = 48 and G = 4 put one noise sigma at 16 steps. The lower clamp lies at
3 sigma below the mean, which this noise never reaches because a sample
cannot fall below 2 sigma under its mean. The upper clamp lies at 12.9
sigma, which only tones far above the threshold reach. A path sum is at
most 32 x 255 = 8,160 and fits the 13-bit power. The study gives no reason
to change Q0, G or the threshold. Other values of Q0 and G were not run.

6 Channel-Group Mask
====================

Table 5 shows what a strong carrier does to its tile and what the mask
gives back. Each block of 4,096 channels has four tones of D = 10 in tile
1, at channels 1480, 1620, 1760 and 1900. A carrier of 40,000 counts (40
sigma) at D = 0 sits at channel 1300 in group 20 of the same tile. It is
absent (clean), present with an empty mask (unmasked), or present with
group 20 masked (masked). Each cell is 32 blocks (128 tones). The table
also gives the mean sigma of tile 1 and the hits per block that start
within 156 channels of the carrier. It was made at commit ``edd70ca``
with seed 1 by::

    python3 -m model detect mask --blocks 32 --jobs 3

========  ==========  =================  ====  =  ====  ===  ====  ==  ===
Carrier   Tile sigma  Hits near carrier  0.75  1  1.25  1.5  1.75  2   3
========  ==========  =================  ====  =  ====  ===  ====  ==  ===
clean     1005        0.0                0     0  7     45   84    99  100
unmasked  1603        21.0               0     0  0     0    0     0   100
masked    1006        0.0                0     0  7     44   84    99  100
========  ==========  =================  ====  =  ====  ===  ====  ==  ===

Unmasked, the carrier raises the sigma of its tile by 60 %, so every
other tone of the tile loses that factor in normalized power and none of
SNR 2 is found. Its own column also gives about 21 hits per block. With
its group masked the statistics come from the other 15 groups (30,720
samples), the sigma and the efficiency are those of the clean tile within
the counting noise of 128 tones, and no hit starts near the carrier.

7 Hit Chaining
==============

Table 6 gives the fraction of block pairs in which a long carrier is
chained. A carrier drifts by D channels every 31 rows without a break
across block boundaries, so in block b it is a linear tone of drift D
that starts at the nearest channel to c + 32 D b / 31. Each run has 8
consecutive blocks of 8,192 channels with carriers 512 channels apart,
placed so that they stay inside the band, and each cell has 8 runs, about
900 block pairs. A pair is linked when a hit of the carrier in the later
block (within one channel of its start and two of its drift) names a hit
of the carrier in the earlier block as its predecessor. The rows give the
linked pairs in percent for three pairs of chain_chan_tol and
chain_drift_tol, and the blocks in which the carrier was found. The
threshold is 2200. The table was made at commit ``edd70ca`` with seed 1
by::

    python3 -m model detect chain --channels 8192 --blocks 8 --runs 8 --jobs 3 --snr 1.25,1.5,1.75,2,3 --drift 0,1,-3,10,-20,45,-77,100,-124 --tolerances 0:0,1:1,3:2

====  ==========  ====  ===  ====  ===  ===
D     Tolerances  1.25  1.5  1.75  2    3
====  ==========  ====  ===  ====  ===  ===
0     0, 0        10    66   99    100  100
0     1, 1        10    66   99    100  100
0     3, 2        10    66   99    100  100
0     found       32    82   99    100  100
1     0, 0        3     28   75    91   98
1     1, 1        3     28   78    98   100
1     3, 2        3     28   78    98   100
1     found       15    51   87    99   100
-3    0, 0        0     6    21    31   35
-3    1, 1        0     9    45    86   100
-3    3, 2        0     9    47    87   100
-3    found       4     28   67    93   99
10    0, 0        0     1    10    29   45
10    1, 1        0     2    25    75   100
10    3, 2        0     2    25    75   100
10    found       3     18   53    87   100
-20   0, 0        0     1    6     20   47
-20   1, 1        0     5    29    77   100
-20   3, 2        0     5    29    78   100
-20   found       4     22   57    88   100
45    0, 0        0     1    8     22   36
45    1, 1        0     4    27    75   100
45    3, 2        0     5    27    75   100
45    found       3     24   58    88   100
-77   0, 0        0     0    0     0    2
-77   1, 1        4     44   90    100  100
-77   3, 2        4     44   90    100  100
-77   found       20    66   95    100  100
100   0, 0        0     2    17    30   38
100   1, 1        0     6    46    91   100
100   3, 2        0     6    48    91   100
100   found       4     25   69    96   100
-124  0, 0        10    71   98    100  100
-124  1, 1        10    71   98    100  100
-124  3, 2        10    71   98    100  100
-124  found       30    84   99    100  100
====  ==========  ====  ===  ====  ===  ===

With tolerances of 1 a pair is linked whenever the carrier is found in
both blocks, so the linked fraction is close to the square of the found
fraction (75 % against 0.87^2 = 76 % for D = 10 at SNR 2). Tolerances of 3
and 2 link at most 2 % more pairs. With both tolerances at 0 only D = 0
and D = -124 chain reliably. At other drifts the best path of a linear
tone starts or drifts one step away from the prediction in many blocks,
because the tree's path departs from the straight line and the start
moves by 32 D / 31 rounded either way. The reset values of 2 for both
tolerances lie one step above 1, the least value that links nearly every
pair in which the carrier is found twice.
Noise hits are too rare at the threshold of 2200 (Table 3) to give false
links in any number.

8 Model Run Times
=================

Table 7 gives the wall time of the self-check, which compares every tree
output with the direct sum along its path and the tree search with the
brute-force search for four settings. It was measured on one core.

==================================================  ==========  ===========
Command                                             Paths       Wall time
==================================================  ==========  ===========
``python3 -m model selfcheck --channels 4096``      1,048,576   0.6 s
``python3 -m model selfcheck --channels 262144``    67,108,864  42 s
==================================================  ==========  ===========

At 262,144 channels the tree of all 256 tiles takes 2.9 s, the path check
7.6 s and each search comparison 6 to 10 s, with 0.8 GB of memory.
