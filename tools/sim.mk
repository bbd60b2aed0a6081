# command lines of the simulator; the project's checks call these

SIM_THREADS ?= 2

# four-state simulation of the top tb, given the log, the file list, the seed and more options;
# it exits non-zero on $error
define simulate
poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top tb --seed $(3) $(4) -f $(2) > $(1) 2>&1
endef

# gate level with zero delays: the cells' timing paths and checks are left out
SIM_GATE_LEVEL = -nospecify
SIM_INCLUDE = +incdir+
