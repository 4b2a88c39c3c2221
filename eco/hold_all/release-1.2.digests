# Release 1.2 views under the ECO, written by eco/hold_all/release_digests.py --write
# (GDS dates zeroed)
b7968c6338a8c52ebfd10b04e353604b831da15ed62b15f992ecb3d9efc7ebf1  build/partition/final.v
3a058c807d5e9271c89d5f8f5a5a188f2e7b66a36b8d5c2f70dd540cee3e4daf  build/partition/final.def
c07f927a11d3ddf527ce5e36c89ed0ff1e6ca06ad29def9df9777a22017fed4f  build/partition/final.gds
068f932d22411235a29c60e2a50e4ac1f5b049cd9e9588fc3537985f65caa8e5  build/top/abstract/ec_partition.lef
303ce2b9684523927ac48973c28ca9cb64afe2e5cb6446bec07c69c166f80920  build/top/abstract/ec_partition_slow.lib
1fe928ec2a90aa029389fb1f6305537dfd6546af1ff839c13dee7f1e99462baf  build/top/abstract/ec_partition_typ.lib
c8908268593a44bb9ba5edc8d612341eb64d535563740a5b1b551dfa757ef248  build/top/abstract/ec_partition_fast.lib
21495ff74f273d94f1658f353cd84e28238c2143173bab22a0fa1ae4dcdd4c05  build/top/final.v
35f6824afac9b95d7e24d9f93b36966ce8e3ede476b3f1c6c6ab76fd702ba497  build/top/final.def
bde65bbdd4d94de049d6ed63682943f01fd3ba433371fad162b72c81c536569f  build/top/final.gds
