.PHONY: check-spi-miso check-spi-miso-netlist check-spi-miso-rtl check-spi-miso-bad

# SPI_MISO HELD LOW IN TEST MODE
# The RTL lists are the grade's own files, given by the caller. The RTL instantiates kit cells
# (pads, clock muxes), so its runs take the cell models too.
# A netlist runs with the kit's SRAM models: shifting random data loads the BIST enable flops,
# and the testbench's SRAM models take the operations that follow as a BIST run gone wrong.
SPI_MISO_NETLIST     ?= $(FINAL_NETLIST)
SPI_MISO_RTL         ?=
SPI_MISO_BAD_RTL     ?=
SPI_MISO_BAD_NETLIST ?=

# $(call spi_miso_run,FILES,SRAM_MODELS,NAME)
spi_miso_run = mkdir -p $(CHECKS)/spi_miso && rm -f $(CHECKS)/spi_miso/$(3).log && \
    printf '%s\n' $(CELL_MODELS) $(2) $(1) checks/spi_miso_tb.sv > $(CHECKS)/spi_miso/$(3).f && \
    $(call gate_sim_run,$(CHECKS)/spi_miso/$(3).f,spi_miso_tb,,$(CHECKS)/spi_miso/$(3).log); \
    python3 checks/sim_verdict.py $(CHECKS)/spi_miso/$(3).log "SPI MISO PASS"

spi_miso_given = test -n "$(strip $(1))" || { echo "SPI MISO FAIL: $(2) names no files"; exit 1; }

check-spi-miso: check-spi-miso-netlist check-spi-miso-rtl
check-spi-miso-netlist:
	@$(call spi_miso_run,$(SPI_MISO_NETLIST),$(KIT_SRAM_MODELS),netlist)
check-spi-miso-rtl:
	@$(call spi_miso_given,$(SPI_MISO_RTL),SPI_MISO_RTL)
	@$(call spi_miso_run,$(SPI_MISO_RTL),$(FAULT_SRAM_MODELS),rtl)

# RTL without the gate, and a netlist without it where SPI_MISO_BAD_NETLIST names one. Each must
# fail on the bench's own verdict, so that a run that stops early does not count.
check-spi-miso-bad:
	@$(call spi_miso_given,$(SPI_MISO_BAD_RTL),SPI_MISO_BAD_RTL)
	@$(call expect_fail,$(call spi_miso_run,$(SPI_MISO_BAD_RTL),$(FAULT_SRAM_MODELS),rtl_bad),RTL with spi_miso ungated)
	@grep "^SPI MISO FAIL:" $(CHECKS)/spi_miso/rtl_bad.log
	@$(if $(SPI_MISO_BAD_NETLIST),$(call expect_fail,$(call spi_miso_run,$(SPI_MISO_BAD_NETLIST),$(KIT_SRAM_MODELS),netlist_bad),netlist with spi_miso ungated))
	@$(if $(SPI_MISO_BAD_NETLIST),grep "^SPI MISO FAIL:" $(CHECKS)/spi_miso/netlist_bad.log)
