# POWER RECORD
# Power by group and instance class from the sign-off power runs of both
# levels. With POWER_BEFORE set to another run's sign-off folder, which holds
# both levels, the two runs are compared by group instead.
POWER_TOP ?= build/signoff/fra_top
POWER_PHY ?= build/signoff/fra_phy
POWER_BANK_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
POWER_LIMITS ?= signoff/fra_top.limits.toml
POWER_OUT ?= build/power/record.txt
POWER_BEFORE ?=
POWER_AFTER ?= build/signoff

.PHONY: power-record
power-record:
	python3 flow/scripts/power_record.py --bank-lib $(POWER_BANK_LIB) --limits $(POWER_LIMITS) --out $(POWER_OUT) \
		$(if $(POWER_BEFORE),--before $(POWER_BEFORE) --after $(POWER_AFTER),--top $(POWER_TOP) --partition $(POWER_PHY))
