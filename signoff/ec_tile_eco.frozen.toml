# ============================================================================
# ec_tile_eco.frozen.toml : cells that the tile ECO removes or clocks
# ============================================================================
# Written by make eco-frozen-list from build/eco/ec_tile/eco_cells.txt; do not edit.
# Cell list sha256 b2bfd48a4fd25c90f876464f9d76ab4115f16503d288b475eb7f6c1db64ae5ae
# 169 removed cells of the old cones, 9 added flops
[frozen]
except = [
    "_38289_",
    "_38290_",
    "_38293_",
    "_38294_",
    "_38298_",
    "_38300_",
    "_38301_",
    "_38302_",
    "_38303_",
    "_38304_",
    "_38307_",
    "_38308_",
    "_38309_",
    "_38311_",
    "_38312_",
    "_38313_",
    "_38652_",
    "_38698_",
    "_38700_",
    "_38701_",
    "_38703_",
    "_38704_",
    "_38705_",
    "_38706_",
    "_38707_",
    "_38708_",
    "_38709_",
    "_38710_",
    "_38711_",
    "_38712_",
    "_38713_",
    "_40602_",
    "_40603_",
    "_40606_",
    "_40610_",
    "_40611_",
    "_40612_",
    "_40613_",
    "_40614_",
    "_40615_",
    "_40616_",
    "_40618_",
    "_40619_",
    "_40620_",
    "_40695_",
    "_40702_",
    "_40703_",
    "_40705_",
    "_40708_",
    "_40710_",
    "_40711_",
    "_40712_",
    "_40713_",
    "_40714_",
    "_40715_",
    "_40716_",
    "_40717_",
    "_40718_",
    "_40722_",
    "_40723_",
    "_40965_",
    "_41025_",
    "_41032_",
    "_41035_",
    "_41044_",
    "_41045_",
    "_41046_",
    "_41047_",
    "_41048_",
    "_41049_",
    "_41050_",
    "_41051_",
    "_41052_",
    "_41053_",
    "_41054_",
    "_41055_",
    "_41056_",
    "_41057_",
    "_41058_",
    "_41059_",
    "_41060_",
    "_41061_",
    "_41062_",
    "_41063_",
    "_41064_",
    "_41065_",
    "_41066_",
    "_41067_",
    "_41068_",
    "_41346_",
    "_41347_",
    "_41350_",
    "_41353_",
    "_41354_",
    "_41355_",
    "_41356_",
    "_41357_",
    "_41358_",
    "_41359_",
    "_41360_",
    "_41361_",
    "_41363_",
    "_41366_",
    "_41367_",
    "_41368_",
    "_41369_",
    "_41370_",
    "_41371_",
    "_41375_",
    "_41377_",
    "_51314_",
    "_51339_",
    "_51340_",
    "_51342_",
    "_51343_",
    "_51344_",
    "_51345_",
    "_51346_",
    "_51347_",
    "_51348_",
    "_51349_",
    "_51350_",
    "_51352_",
    "_51354_",
    "_51355_",
    "_51356_",
    "_51357_",
    "_51423_",
    "_51484_",
    "_51588_",
    "_51589_",
    "_51590_",
    "_51592_",
    "_51593_",
    "_51596_",
    "_51598_",
    "_51599_",
    "_51601_",
    "_51602_",
    "_51603_",
    "_51604_",
    "_51605_",
    "_51876_",
    "_51881_",
    "_51882_",
    "_51884_",
    "_51887_",
    "_51889_",
    "_51890_",
    "_51892_",
    "_51893_",
    "_51894_",
    "_51895_",
    "_51896_",
    "_51897_",
    "_51898_",
    "_51899_",
    "_51900_",
    "_51901_",
    "_51902_",
    "_51903_",
    "_51904_",
    "_51905_",
    "_51906_",
    "_51907_",
    "_51908_",
    "_51909_",
    "_51910_",
    "rebuffer1229",
    "u_adapt.increments[0]$_DFF_P_",
    "u_adapt.increments[1]$_DFF_P_",
    "u_adapt.increments[2]$_DFF_P_",
    "u_adapt.increments[3]$_DFF_P_",
    "u_adapt.increments[4]$_DFF_P_",
    "u_adapt.increments[5]$_DFF_P_",
    "u_adapt.increments[6]$_DFF_P_",
    "u_adapt.increments[7]$_DFF_P_",
    "u_adapt.increments[8]$_DFF_P_",
]
