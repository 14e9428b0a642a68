# spare gates that eco/full_scale/patch.v takes (and 1 spare flip-flop), written by scripts/metal_eco_map.py needs
function,count
nand2,28
nor2,33
inv,4
ao22,4
