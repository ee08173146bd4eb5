.. This file is written by doc/gen_hmatrix.py. Run the script to change it.

Rows of H, code bit 0 on the left, in groups of eight bits:

::

  s0  11111111 11111111 11111000 00000000 00000000 00000000 00000000 10001111 10000000
  s1  11111100 00000000 00000111 11111111 11110000 00000000 00000000 11000111 01000000
  s2  10000011 11100000 00000111 11000000 00001111 11111100 00000000 11100011 00100000
  s3  01000010 00011110 00000100 00111100 00001111 00000011 11110000 11110001 00010000
  s4  00100001 00010001 11000010 00100011 10001000 11100011 10001110 11111000 00001000
  s5  00010000 10001001 00110001 00010010 01100100 10011010 01101101 01111100 00000100
  s6  00001000 01000100 10101000 10001001 01010010 01010101 01011011 00111110 00000010
  s7  00000100 00100010 01011000 01000100 10110001 00101100 10110111 00011111 00000001

Column of every code bit as a syndrome value (bit r of the value is row r):

=====  ========  =====  ========  =====  ========  =====  ========
bit    syndrome  bit    syndrome  bit    syndrome  bit    syndrome
=====  ========  =====  ========  =====  ========  =====  ========
0      0x07      18     0x61      36     0x1C      54     0xD0
1      0x0B      19     0xA1      37     0x2C      55     0xE0
2      0x13      20     0xC1      38     0x4C      56     0x1F
3      0x23      21     0x0E      39     0x8C      57     0x3E
4      0x43      22     0x16      40     0x34      58     0x7C
5      0x83      23     0x26      41     0x54      59     0xF8
6      0x0D      24     0x46      42     0x94      60     0xF1
7      0x15      25     0x86      43     0x64      61     0xE3
8      0x25      26     0x1A      44     0xA4      62     0xC7
9      0x45      27     0x2A      45     0xC4      63     0x8F
10     0x85      28     0x4A      46     0x38      64     0x01
11     0x19      29     0x8A      47     0x58      65     0x02
12     0x29      30     0x32      48     0x98      66     0x04
13     0x49      31     0x52      49     0x68      67     0x08
14     0x89      32     0x92      50     0xA8      68     0x10
15     0x31      33     0x62      51     0xC8      69     0x20
16     0x51      34     0xA2      52     0x70      70     0x40
17     0x91      35     0xC2      53     0xB0      71     0x80
=====  ========  =====  ========  =====  ========  =====  ========

Data bits that each check bit covers (26 each):

=====  ============================================================================
check  data bits
=====  ============================================================================
0      0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 56 60 61 62 63
1      0 1 2 3 4 5 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 56 57 61 62 63
2      0 6 7 8 9 10 21 22 23 24 25 36 37 38 39 40 41 42 43 44 45 56 57 58 62 63
3      1 6 11 12 13 14 21 26 27 28 29 36 37 38 39 46 47 48 49 50 51 56 57 58 59 63
4      2 7 11 15 16 17 22 26 30 31 32 36 40 41 42 46 47 48 52 53 54 56 57 58 59 60
5      3 8 12 15 18 19 23 27 30 33 34 37 40 43 44 46 49 50 52 53 55 57 58 59 60 61
6      4 9 13 16 18 20 24 28 31 33 35 38 41 43 45 47 49 51 52 54 55 58 59 60 61 62
7      5 10 14 17 19 20 25 29 32 34 35 39 42 44 45 48 50 51 53 54 55 59 60 61 62 63
=====  ============================================================================
