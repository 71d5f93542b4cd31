strash
dch -f
map -B 0.9
topo
stime -c
buffer -c
upsize -c
dnsize -c
