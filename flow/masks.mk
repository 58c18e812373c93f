# Avignon-AEC metal-only ECO checks

# A metal-only ECO changes the masks Metal1 to Metal5 and Via1 to Via4 alone, fill
# included: every other layer of its GDS, top metals and their vias too, is the frozen
# level's, and its abstract keeps the outline, pins and obstructions.
MASKS := $(ECO)/masks
METAL_MASKS := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
FROZEN_GDS := $(BUILD)/final/$(TOP).gds
ECO_GDS := $(ECO_FINAL)/$(TOP).gds

# The kit's SRAM cells draw on 235/4, which the kit's layer table does not name, so
# that pair is compared as a mask of its own: $(call compare_masks,OLD,NEW,REPORT)
compare_masks = python3 scripts/compare_masks.py $(1) $(2) --allow $(METAL_MASKS) --unnamed 235/4 \
  --layer-properties $(KIT_LAYERS) $(if $(3),--report $(3))
COMPARE_ABSTRACTS := python3 scripts/compare_abstracts.py

.PHONY: eco-masks eco-masks-fails eco-abstract eco-abstract-fails

# the ECO layout against the frozen one, mask by mask, and against the ECO level that
# it starts from, if that is another
ECO_PREVIOUS_GDS :=
eco-masks:
	mkdir -p $(MASKS)
	$(call compare_masks,$(FROZEN_GDS),$(ECO_GDS),$(MASKS)/masks.txt)
	$(if $(ECO_PREVIOUS_GDS),$(call compare_masks,$(ECO_PREVIOUS_GDS),$(ECO_GDS),$(MASKS)/masks_previous.txt))

# A shape added on Activ must fail, one on Metal3 pass and be listed, and a layer the
# kit does not name stop the comparison. The bad copies are removed once checked.
eco-masks-fails:
	mkdir -p $(MASKS)
	python3 scripts/bad_gds.py $(ECO_GDS) $(MASKS)/bad_activ.gds --layer Activ
	$(call compare_masks,$(FROZEN_GDS),$(MASKS)/bad_activ.gds) > $(MASKS)/bad_activ.log; [ $$? -eq 1 ]
	grep -q "^  Activ: .*, not allowed$$" $(MASKS)/bad_activ.log
	grep -q "^compare masks: FAIL: masks outside the allowed list differ: Activ$$" $(MASKS)/bad_activ.log
	python3 scripts/bad_gds.py $(ECO_GDS) $(MASKS)/bad_metal3.gds --layer Metal3
	$(call compare_masks,$(FROZEN_GDS),$(MASKS)/bad_metal3.gds) > $(MASKS)/bad_metal3.log
	grep -q "^  Metal3: .*only in new [1-9][0-9]* .*, allowed$$" $(MASKS)/bad_metal3.log
	grep -q "^compare masks: PASS: " $(MASKS)/bad_metal3.log
	python3 scripts/bad_gds.py $(ECO_GDS) $(MASKS)/bad_unnamed.gds --layer 250/0
	$(call compare_masks,$(FROZEN_GDS),$(MASKS)/bad_unnamed.gds) > $(MASKS)/bad_unnamed.log; [ $$? -eq 2 ]
	grep -q "layer 250/0 is not named by the kit's layer table" $(MASKS)/bad_unnamed.log
	rm $(MASKS)/bad_activ.gds $(MASKS)/bad_metal3.gds $(MASKS)/bad_unnamed.gds
	@echo "eco-masks-fails: the mask comparison failed on a shape added on Activ, passed one on Metal3 and stopped on an unnamed layer, as it must"

# the ECO abstract against the frozen one; antenna data may differ
eco-abstract:
	mkdir -p $(MASKS)
	$(COMPARE_ABSTRACTS) views/$(TOP).lef $(ECO)/views/$(TOP).lef | tee $(MASKS)/abstract.txt

# One pin shape moved must fail, an antenna area changed pass and be listed, and a cut
# abstract stop the comparison
eco-abstract-fails:
	mkdir -p $(MASKS)
	awk '/^  PIN bs_valid$$/ {pin = 1} pin && $$1 == "RECT" && !moved {$$2 += 0.48; $$4 += 0.48; moved = 1} {print} \
	  END {exit !moved}' $(ECO)/views/$(TOP).lef > $(MASKS)/moved_pin.lef
	$(COMPARE_ABSTRACTS) views/$(TOP).lef $(MASKS)/moved_pin.lef > $(MASKS)/moved_pin.log; [ $$? -eq 1 ]
	grep -q "pin bs_valid: port shape only in new: " $(MASKS)/moved_pin.log
	awk '$$1 == "ANTENNAGATEAREA" && !changed {$$2 *= 1.5; changed = 1} {print} END {exit !changed}' \
	  $(ECO)/views/$(TOP).lef > $(MASKS)/antenna.lef
	$(COMPARE_ABSTRACTS) views/$(TOP).lef $(MASKS)/antenna.lef > $(MASKS)/antenna.log
	grep -q "antenna: .* only in new: ANTENNAGATEAREA" $(MASKS)/antenna.log
	head -n 3000 $(ECO)/views/$(TOP).lef > $(MASKS)/cut.lef
	$(COMPARE_ABSTRACTS) views/$(TOP).lef $(MASKS)/cut.lef > $(MASKS)/cut.log; [ $$? -eq 2 ]
	grep -q "cannot read $(MASKS)/cut.lef" $(MASKS)/cut.log
	@echo "eco-abstract-fails: the abstract comparison failed on a moved pin shape, passed a changed antenna area and stopped on a cut abstract, as it must"
