MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_PYTHON := OMP_NUM_THREADS=$(MODEL_THREADS) OPENBLAS_NUM_THREADS=$(MODEL_THREADS) python3
MURPHI := $(MODEL_PYTHON) $(ROOT)/model/run_murphi.py --threads $(MODEL_THREADS) --build $(MODEL_BUILD)

.PHONY: model model-sample model-unit model-order model-step-hold model-arbitration model-priority

model: model-unit model-order model-step-hold model-arbitration model-priority

model-sample: model-unit
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) $(ROOT)/model/check_access.py --sample --summary $(MODEL_BUILD)/access_sample.txt

model-unit:
	$(MODEL_PYTHON) -m unittest discover -s $(ROOT)/model -p 'test_*.py'

model-order:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) $(ROOT)/model/check_access.py --summary $(MODEL_BUILD)/access.txt

# Each fault variant must fail, and with the message that names its fault
model-step-hold:
	$(MURPHI) $(ROOT)/model/step_hold.m
	$(MURPHI) $(ROOT)/model/step_hold.m --set FAULT=1 --expect 'a step found no store data'
	$(MURPHI) $(ROOT)/model/step_hold.m --set FAULT=2 --expect 'a load return found no room'
	$(MURPHI) $(ROOT)/model/step_hold.m --set FAULT=3 --expect 'deadlock'
	$(MURPHI) $(ROOT)/model/step_hold.m --set FAULT=4 --expect 'store request before the lane had an earlier load'

model-arbitration:
	$(MURPHI) $(ROOT)/model/arbitration.m
	$(MURPHI) $(ROOT)/model/arbitration.m --set FAULT=1 --expect 'a bank accessed in two consecutive cycles'
	$(MURPHI) $(ROOT)/model/arbitration.m --set FAULT=2 --expect 'started over a running one|streams overlap|two consecutive cycles|twice in one cycle'

# The tie-break of FAULT 1 holds the bound at 2 and 3 ports, so it runs at 4 only
model-priority:
	$(MURPHI) $(ROOT)/model/arbitration_priority.m --set PORTS=2
	$(MURPHI) $(ROOT)/model/arbitration_priority.m --set PORTS=3
	$(MURPHI) $(ROOT)/model/arbitration_priority.m --set PORTS=4
	$(MURPHI) $(ROOT)/model/arbitration_priority.m --set PORTS=4 --set FAULT=1 --expect 'refused more than'
	$(MURPHI) $(ROOT)/model/arbitration_priority.m --set PORTS=2 --set FAULT=2 --expect 'refused more than'
	$(MURPHI) $(ROOT)/model/arbitration_priority.m --set PORTS=2 --set FAULT=3 --expect 'refused more than'
	$(MURPHI) $(ROOT)/model/arbitration_priority.m --set PORTS=3 --set FAULT=4 --expect 'a bank granted in two consecutive cycles'
	$(MURPHI) $(ROOT)/model/arbitration_priority.m --set PORTS=2 --set FAULT=5 --expect 'more than one grant'
	$(MURPHI) $(ROOT)/model/arbitration_priority.m --set PORTS=2 --set FAULT=6 --expect 'exactly when its due is 0'
