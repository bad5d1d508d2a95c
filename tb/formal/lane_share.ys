# Lane miter, flattened for the shared state
read_slang hpic_pkg.sv hpic_coeff_pkg.sv hpic_bank_queue.sv hpic_lane.sv hpic_lane_mutant.sv lane_miter.sv --top lane_miter

# the queues' own checks of their owner do not hold under free pops, which both copies share
chformal -remove a:src=*hpic_bank_queue.sv:*

prep -flatten -top lane_miter
memory_map
opt_clean
write_json lane_miter.json
