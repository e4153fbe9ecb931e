#------------------------------------------------------------------
# power.mk  Bump feed points for the sign-off drop check
#------------------------------------------------------------------
PDN_ODB       ?= $(B)/pdn.odb
POWER_SOURCES ?= signoff/power_sources.toml

.PHONY: power-sources

# No prerequisite on the database, so that the target never starts a
# flow rebuild. The generator fails when the database is missing.
power-sources:
	PDN_ODB=$(PDN_ODB) POWER_SOURCES=$(POWER_SOURCES) \
	    $(RUN_OR) scripts/power_sources.tcl 2>&1 | tee $(call LOG,power_sources)
