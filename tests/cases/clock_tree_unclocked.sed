# The first flop of the arrivals is reached by no clock
0,/^flop /s/^flop [^ ]* [^ ]* [^ ]* /unclocked - - - /
