# Place and route, and the open tools that draw the layout

PNR := laypnr
PNR_THREADS ?= 8

# $(call pnr_stage,SCRIPT,LOG): one layout stage, its log kept; the log's tail is shown when it fails
pnr_stage = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1 || \
	{ tail -40 $(2); exit 1; }

# $(call draw_layout,SCRIPT,LOG): the router draws no pictures, so OpenROAD's viewer renders the DEF
LAYOUT_VIEWER := openroad
draw_layout = QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -exit -threads 1 $(1) > $(2) 2>&1 || \
	{ tail -20 $(2); exit 1; }

# $(call shrink_image,SCRIPT,IN,OUT,WIDTH): scales a picture down with KLayout's image classes
IMAGE_TOOL := klayout
shrink_image = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -zz -rd input=$(2) -rd output=$(3) -rd width=$(4) -r $(1)
