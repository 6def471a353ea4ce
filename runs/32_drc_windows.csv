run,status,windows,judged_markers,stock_markers,window_list
release_4_0,pass,36,0,18905,0.1 0.3 0.8 0.9 1.2 1.4 1.5 1.9 1.10 1.11 2.2 2.3 2.5 2.6 2.7 2.9 2.12 2.13 3.3 4.2 4.4 4.5 4.9 6.11 6.13 7.5 7.6 7.8 7.10 8.1 8.3 8.6 8.12 8.14 9.3 10.13
seed_1,pass,36,0,18424,0.2 0.3 0.10 0.11 1.7 1.11 2.4 2.7 2.9 2.10 3.4 3.8 3.10 4.3 4.5 5.12 6.0 6.3 6.5 6.8 6.9 6.10 7.7 7.8 7.11 7.13 8.3 8.5 8.6 8.7 8.8 8.13 9.1 9.2 9.12 10.2
seed_2,pass,36,0,19186,1.2 1.3 1.7 1.9 1.11 2.2 2.8 2.9 2.12 2.13 3.0 3.2 3.8 4.3 4.5 4.14 6.9 6.10 6.14 7.0 7.1 7.6 7.9 7.10 7.11 7.12 7.13 8.2 8.10 8.12 8.13 9.3 9.5 9.8 9.10 9.11
seed_3,pass,36,0,18525,0.1 0.3 0.9 0.10 0.11 1.1 1.2 1.3 1.5 1.11 2.2 2.4 2.6 2.7 2.9 2.11 2.13 3.4 3.5 3.9 3.11 3.12 5.13 6.5 6.11 6.13 7.1 7.2 7.8 7.9 8.6 8.7 8.8 9.6 10.3 10.13
seed_4,pass,36,0,19514,0.6 0.10 0.11 0.12 1.1 1.4 1.7 1.8 2.1 2.8 3.2 3.4 3.8 3.9 3.12 4.7 4.8 4.9 4.12 6.6 6.9 7.0 7.1 7.3 7.4 7.7 7.11 7.13 8.1 8.3 8.4 8.11 8.13 9.12 9.13 10.3
seed_5,pass,36,0,18499,0.2 0.3 0.10 0.11 1.2 1.10 1.11 2.8 2.10 3.3 3.7 3.8 3.11 3.12 3.13 4.4 4.6 4.9 4.14 5.7 6.11 6.14 7.1 7.3 7.4 7.12 8.1 8.2 8.4 8.7 8.11 8.13 9.2 9.12 10.13 10.14
seed_6,pass,36,0,18621,0.3 0.7 0.11 0.12 1.1 1.3 1.7 1.10 2.1 2.3 2.8 2.9 2.10 3.6 3.8 3.12 4.1 4.6 4.7 4.9 6.1 6.8 7.0 7.2 7.5 7.6 7.8 8.3 8.9 8.14 9.2 9.6 9.10 9.12 10.0 10.2
seed_7,pass,36,0,17632,0.2 0.3 0.7 0.8 0.9 0.12 1.1 1.2 1.6 1.7 1.10 1.11 1.13 2.3 2.4 2.11 3.2 3.5 3.8 3.13 4.0 4.8 6.3 6.10 7.2 7.12 8.1 8.8 8.14 9.3 9.9 9.10 9.13 10.2 10.10 10.14
seed_101,pass,36,0,18461,0.1 0.2 0.5 0.7 0.9 0.11 1.1 1.9 2.5 2.8 2.9 2.14 3.1 3.4 3.5 3.11 3.13 4.0 4.2 4.4 5.7 6.6 7.5 7.6 7.7 7.9 7.10 7.11 8.2 8.3 8.11 9.2 9.3 9.11 9.13 10.12
seed_8,pass,36,0,18461,0.1 0.2 0.3 0.6 1.1 1.3 1.4 1.5 1.11 1.13 2.5 2.7 2.8 2.10 3.3 3.7 4.10 4.12 4.14 6.2 6.5 6.7 6.8 7.0 7.1 7.5 8.5 8.7 8.10 8.11 8.13 8.14 9.3 9.11 10.3 10.5
seed_102,pass,36,0,18812,0.1 0.2 0.4 0.5 0.7 0.9 0.12 1.4 1.9 2.2 2.5 2.7 3.1 3.5 3.9 4.2 4.9 4.11 4.12 6.10 6.11 7.1 7.3 7.6 7.8 7.13 7.14 8.2 8.4 8.7 8.13 9.1 9.3 9.13 10.1 10.14
seed_9,pass,36,0,18093,0.5 0.8 0.11 1.1 1.2 1.3 2.0 2.4 2.6 2.7 2.12 2.13 3.0 3.1 3.2 3.8 3.9 3.10 4.5 6.4 6.13 7.4 7.6 7.9 7.10 7.12 8.1 8.5 8.6 8.8 8.9 8.10 8.11 9.12 10.11 10.14
seed_10,pass,36,0,19189,0.2 0.3 0.8 0.9 0.10 1.2 1.4 1.7 1.9 1.10 1.12 2.5 2.6 2.9 2.13 3.1 3.2 3.8 3.12 4.2 4.7 6.6 6.9 6.12 7.0 7.4 7.5 7.12 8.2 8.3 8.7 8.11 9.1 9.5 9.12 10.3
seed_103,pass,36,0,19166,0.3 1.1 1.3 1.5 1.6 2.2 2.6 2.13 3.5 3.6 3.7 3.9 4.12 6.5 7.1 7.4 7.5 7.7 7.11 7.13 8.4 8.6 8.8 8.10 8.13 9.1 9.2 9.3 9.4 9.13 10.1 10.2 10.3 10.4 10.5 10.11
seed_11,pass,36,0,18688,0.2 0.4 0.8 0.10 1.2 1.7 1.14 2.0 2.1 2.2 2.10 2.11 2.12 3.2 3.6 3.8 3.9 3.10 3.13 4.4 4.6 4.7 4.10 6.5 6.9 6.12 7.5 7.7 7.13 8.2 8.8 8.10 9.1 9.4 9.12 10.0
seed_12,pass,36,0,18703,0.2 0.4 0.12 0.13 1.1 1.2 1.4 1.5 1.12 2.4 2.7 2.11 2.12 3.1 3.2 3.8 4.2 4.3 4.10 6.11 7.3 7.4 7.7 7.11 7.12 7.14 8.1 8.2 8.6 8.8 8.12 9.3 9.4 9.7 9.11 10.3
seed_104,pass,36,0,19520,0.1 0.2 0.3 0.4 0.7 0.8 1.2 1.3 1.4 1.6 1.12 2.3 2.4 2.6 2.9 2.12 2.13 3.8 3.12 4.2 4.4 4.6 4.8 4.10 4.11 7.5 7.7 7.10 7.11 7.13 8.1 8.4 8.6 9.2 9.12 10.1
seed_13,pass,36,0,19249,0.7 0.9 1.4 1.10 2.3 2.5 2.6 2.7 2.11 3.1 3.8 3.13 4.8 4.10 6.3 6.6 6.12 6.14 7.0 7.1 7.3 7.6 7.10 7.11 7.12 7.13 8.1 8.3 8.4 8.5 8.9 8.11 8.12 8.13 9.1 10.1
seed_14,pass,36,0,19594,0.2 0.8 0.9 1.2 1.3 1.7 1.10 2.1 2.3 2.4 2.6 2.8 2.12 3.1 3.7 3.8 3.9 3.10 3.12 4.8 4.9 6.2 6.12 7.1 7.2 7.4 7.5 7.6 7.8 8.1 8.2 8.3 8.7 9.1 9.2 10.12
seed_105,pass,36,0,19094,0.1 0.2 1.4 1.5 1.10 1.11 1.12 2.1 2.3 2.8 2.9 2.12 3.1 3.5 3.7 3.9 3.12 3.13 4.2 4.5 4.6 4.7 6.6 7.0 7.3 7.6 7.11 7.12 8.6 8.7 8.8 8.9 8.13 9.2 9.5 9.6
