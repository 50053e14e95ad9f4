# Palette-EP layout pictures

ifeq ($(and $(BUILD_DIR),$(REVISION_B_DIR)),)
$(error pictures.mk: BUILD_DIR and REVISION_B_DIR must be set before this file is read)
endif
PICTURE_THREADS ?= 4
PICTURE_WORK ?= $(CURDIR)/build/pictures

# Name the databases relative to the checkout, so that make only checks that they exist. By their absolute
# names the flow's rules would hash the inputs of every stage and rebuild both revisions after any edit.
PICTURE_SOURCES := $(patsubst $(CURDIR)/%,%,$(BUILD_DIR) $(REVISION_B_DIR))
PICTURE_DATABASES := $(foreach source,$(PICTURE_SOURCES),$(source)/6_final.odb $(source)/6_3_global_route.odb)

.PHONY: pictures

# Draw the layout, congestion and setup path pictures of one revision from its build folder
# (arguments: build folder, revision, picture prefix)
define revision_pictures
	@mkdir -p $(PICTURE_WORK)/$(3) runs
	cd $(PICTURE_WORK)/$(3) && PROJECT_DIR=$(CURDIR) BUILD_DIR=$(CURDIR)/$(1) REVISION=$(2) \
	  PICTURE_KIND=layout PICTURE_DATA=layout.txt \
	  openroad -exit -no_init -threads $(PICTURE_THREADS) $(CURDIR)/scripts/picture_dump.tcl
	cd $(PICTURE_WORK)/$(3) && PROJECT_DIR=$(CURDIR) BUILD_DIR=$(CURDIR)/$(1) REVISION=$(2) \
	  PICTURE_KIND=congestion PICTURE_DATA=congestion.txt QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -threads $(PICTURE_THREADS) $(CURDIR)/scripts/picture_dump.tcl
	cd $(PICTURE_WORK)/$(3) && PROJECT_DIR=$(CURDIR) BUILD_DIR=$(CURDIR)/$(1) REVISION=$(2) \
	  PICTURE_KIND=paths PICTURE_DATA=paths.txt \
	  openroad -exit -no_init -threads $(PICTURE_THREADS) $(CURDIR)/scripts/picture_dump.tcl
	klayout -zz -r scripts/layout_picture.py -rd data=$(PICTURE_WORK)/$(3)/layout.txt \
	  -rd png=runs/$(3)_layout.png
	klayout -zz -r scripts/layout_picture.py -rd data=$(PICTURE_WORK)/$(3)/congestion.txt \
	  -rd png=runs/$(3)_congestion.png
	klayout -zz -r scripts/layout_picture.py -rd data=$(PICTURE_WORK)/$(3)/paths.txt \
	  -rd png=runs/$(3)_setup_paths.png
endef

pictures: $(PICTURE_DATABASES)
	$(call revision_pictures,$(word 1,$(PICTURE_SOURCES)),A,palette_ep)
	$(call revision_pictures,$(word 2,$(PICTURE_SOURCES)),B,palette_ep_revb)
