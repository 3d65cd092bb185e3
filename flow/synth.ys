synth_ecp5 -top l1mu_top -json l1mu_top.json
tee -q -o stat.txt stat
