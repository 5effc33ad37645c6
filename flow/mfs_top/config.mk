TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BANK_VIEWS ?= $(TOP_ROOT)/build/flow/mfs_bank/views
SENSOR_VIEWS ?= $(TOP_ROOT)/views/sensor

export DESIGN_NAME = mfs_top
export DESIGN_NICKNAME = mfs_top
export PLATFORM = asap7

# the bank and the sensor come in as their Liberty views and stay black
# boxes, so the netlist holds the spine alone; the bank's own RTL is left
# out because slang elaborates inside a black box and would want its SRAM
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/rtl/, \
  mfs_pkg.sv \
  mfs_clock_gate.sv \
  mfs_reset_sync.sv \
  mfs_scoreboard.sv \
  mfs_port.sv \
  mfs_broadcast.sv \
  mfs_return.sv \
  mfs_sideband.sv \
  mfs_top.sv)
export SYNTH_BLACKBOXES = mfs_bank temp_voltage_sensor
export SDC_FILE ?= $(TOP_ROOT)/constraints/mfs_top/flow.sdc
# the flow constraints take the clock from another file, where ORFS does not
# look for the period that it passes to ABC
export ABC_CLOCK_PERIOD_IN_PS = 943

export ADDITIONAL_LEFS = $(BANK_VIEWS)/mfs_bank.lef $(SENSOR_VIEWS)/temp_voltage_sensor.lef
# The stages up to the top's clock tree read the bank's ideal-clock views;
# from the tree on the scripts take the propagated views beside them.
export ADDITIONAL_LIBS = $(BANK_VIEWS)/ideal/mfs_bank_slow.lib $(SENSOR_VIEWS)/temp_voltage_sensor_slow.lib

export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SKIP_REPORT_METRICS = 1
