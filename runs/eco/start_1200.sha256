# Released start of the functional ECO, written by make eco-start-digests GRADE=1200
78231eefac4e464cfc6e689235fcb7ee78fa7860c67e01f490738c26ca060687  build/1200/tsu_top/synth/tsu_top.v
2a4aca237be588aa877ebb035cac3ad985bf61101c03b93513613fb95e13a0fd  build/1200/tsu_top/final/tsu_top.odb
ee97191565bc6889210dc845eb4ed2bb7ebd9c8391925b6c511ddaa17bfe22d1  build/1200/tsu_top/final/tsu_top.def
bba423e32b7c1aec5e11cf64d015e51ea3200eababe04bb1e507e2b774cc8c93  build/1200/tsu_top/final/tsu_top.v
1a77ce659a08100afc50a76407cc3adcad8aaa3fb8c0d62dd93f75f3831381d4  build/1200/tsu_top/final/tsu_top.gds
