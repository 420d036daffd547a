# Memory BIST hand-off on the final netlists of the top and the engine

ENGINE_STAGE ?= 6_final
TOP_ODB ?= $(TOP_RELEASE)/6_final.odb
BIST_ENGINE_ODB = $(if $(filter 6_final,$(ENGINE_STAGE)),$(ENGINE_RELEASE),$(ENGINE_RESULTS))/$(ENGINE_STAGE).odb

.PHONY: bist-handoff
bist-handoff:
	@for database in $(BIST_ENGINE_ODB) $(TOP_ODB); do \
	    [ -f $$database ] || { echo "bist-handoff: $$database does not exist"; exit 1; }; \
	done
	$(MAKE) -C tests/gate bist bist-break ENGINE_WORK=$(ENGINE_WORK) ENGINE_STAGE=$(ENGINE_STAGE) ENGINE_ODB=$(BIST_ENGINE_ODB) TOP_ODB=$(TOP_ODB) \
	    BUILD=$(BUILD)/bist-handoff
