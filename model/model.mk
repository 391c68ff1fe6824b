# MODEL
# Reference model, its unit tests and the Murphi models. The Murphi runs are
# outside CI and need the Debian package rumur (apt-get install -y rumur) and
# a C compiler. Each verifier uses 4 threads and is stopped after 5 minutes.

MODEL_BUILD := build/model
MODEL_PYTHON ?= python3

.PHONY: model model-test model-figures model-murphi

model: model-test model-figures model-murphi

model-test:
	$(MODEL_PYTHON) model/test_model.py

model-figures:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/sched_model.py workload --trace $(MODEL_BUILD)/workload.trace
	$(MODEL_PYTHON) model/sched_model.py check $(MODEL_BUILD)/workload.trace
	$(MODEL_PYTHON) model/sched_model.py latency --trace $(MODEL_BUILD)/latency.trace
	$(MODEL_PYTHON) model/sched_model.py check $(MODEL_BUILD)/latency.trace

# PROTOCOL MODEL AND ITS VARIANTS
MODEL_VERIFY := sh model/murphi/verify.sh

model-murphi:
	$(MODEL_VERIFY) model/murphi/protocol.m protocol
	$(MODEL_VERIFY) model/murphi/protocol.m protocol_no_swap_twr_hold SWAP_TWR_HOLD false "data lost"
	$(MODEL_VERIFY) model/murphi/protocol.m protocol_no_reset_unknown RESET_UNKNOWN false "ACT to an open bank"
	$(MODEL_VERIFY) model/murphi/protocol.m protocol_no_stop_until_fall STOP_UNTIL_FALL false "device switches"
	$(MODEL_VERIFY) model/murphi/protocol.m protocol_no_drain_on_bursts DRAIN_ON_BURSTS false "deadlock"
	$(MODEL_VERIFY) model/murphi/protocol.m protocol_with_reset_before_ack RESET_BEFORE_ACK true "data lost"
	$(MODEL_VERIFY) model/murphi/protocol.m protocol_with_reset_in_switch RESET_IN_SWITCH true "device switches"
	$(MODEL_VERIFY) model/murphi/picker.m picker
	$(MODEL_VERIFY) model/murphi/picker.m picker_no_clear_bank CLEAR_BANK false "PRE to a closed bank"
	$(MODEL_VERIFY) model/murphi/picker.m picker_no_clear_pre_cas CLEAR_PRE_CAS false "CAS to a bank that is not open"
	$(MODEL_VERIFY) model/murphi/picker.m picker_no_clear_channel_cas CLEAR_CHANNEL_CAS false "timing rule broken"
	$(MODEL_VERIFY) model/murphi/picker.m picker_no_clear_channel_act CLEAR_CHANNEL_ACT false "timing rule broken"
	$(MODEL_VERIFY) model/murphi/picker.m picker_no_late_hit LATE_HIT false "CAS to a bank that is not open"
	$(MODEL_VERIFY) model/murphi/picker.m picker_no_log_in_flight LOG_IN_FLIGHT false "RD while the log is full"
	$(MODEL_VERIFY) model/murphi/picker.m picker_no_retime_hold RETIME_HOLD false "data burst overlaps"
	$(MODEL_VERIFY) model/murphi/picker.m picker_no_resume_issue RESUME_ISSUE false "deadlock"
