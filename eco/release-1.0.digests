# Release 1.0 views under the ECO, written by eco/release_digests.py --write
# (GDS dates zeroed)
132dd771a3e8da08eb8722e0e676fdd068bdf494dd47a42ba0a43a4bdbfbf0b9  build/partition/final.def
f1f0a6837cc9a50acf2b4f04245bcc57336da1ad4c83fa69944343c26b3a5eec  build/partition/final.v
7e093e757ea66fa58a04bcb84661fcd58d881b3ccbdb9acc847a28f00f44f862  build/partition/final.gds
f470367153338b6ef6bcb15bcf0f21006be0e799159ff2c0e7e00776dd724842  build/top/abstract/ec_partition.lef
0c391d6666de766d6808c16b0fb59122f415f1ddf1986dc90f7f49e18e184dd2  build/top/abstract/ec_partition_slow.lib
b5eb91e56247d89d5d4fbebee489f4187138a3951eae54ca1bc12eee39904da7  build/top/abstract/ec_partition_typ.lib
3e1df6ebde0af997d38ed7692ce37715f8bbef69e075707b7f6143ca895b2ee9  build/top/abstract/ec_partition_fast.lib
3e8d74a2b7ec23aa0a64f61162d7ecf8801129f76ac8c5f865ebaadc5ffd367e  build/synth/gangkhar_ec/netlist.v
bd5857429ccff33dd4ec78df3ebcc92e3f772b1d640d89a6710526d9e2ffcdba  build/top/final.def
a97c8218f500f9bae2dabc150ff13903bba336e53548329ea347299946e735b5  build/top/final.v
8c798f890b603ef4544fa34d4c93b3d0e0623db494b7a78e002ec78453cfd7d8  build/top/final.gds
