# Final report and stream as released
include $(FLOW_DIR)/cov_engine/finish.mk
