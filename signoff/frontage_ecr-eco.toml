# ============================================================================
# frontage_ecr-eco.toml : sign-off configuration of the late change
# ============================================================================

include  = ["signoff/frontage_ecr.limits.toml", "signoff/frontage_ecr.shared.toml"]
name     = "frontage_ecr-eco"
design   = "design-eco.json"
patience = 4

[vars]
partition_views = "build/ecr_corr"

[files]
synth = "build/eco/frontage_ecr/synth.v"
odb   = "build/eco/frontage_ecr/eco.odb"
gds   = "build/eco/frontage_ecr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/frontage_ecr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frontage_ecr_shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The late change goes into the closed database as new cells in the rows'
# free sites; outline, ports, pad ring, SRAMs, partition and every existing
# cell stay where they are.
# The cells under except are the ones that the patch removes (the remove
# lines of the patch that flow/eco_netlist.py writes): the SPI read
# multiplexer and the host's entry index logic, which the patched synthesis
# builds anew. They are removed, never moved.
[frozen]
start  = "build/frontage_ecr/12_eco.odb"
keep   = ["outline", "pins", "pin_order", "ports", "placement"]
reason = "a functional ECO on the signed-off layout: outline, pad ring and macro placement are fixed by the specification's late change, and the cells that the patch replaces are removed"
except = [
          "_23972_", "_23973_", "_23974_", "_23975_", "_23977_", "_23979_", "_23980_", "_23982_",
          "_23983_", "_24026_", "_24027_", "_24028_", "_24029_", "_24032_", "_24040_", "_24041_",
          "_24042_", "_24043_", "_24104_", "_24105_", "_24106_", "_24108_", "_24109_", "_24110_",
          "_24112_", "_24113_", "_24114_", "_24115_", "_24116_", "_24119_", "_24120_", "_24121_",
          "_24122_", "_24123_", "_24124_", "_24125_", "_24126_", "_24128_", "_24129_", "_24131_",
          "_24132_", "_24133_", "_24135_", "_24136_", "_24138_", "_24140_", "_24141_", "_24142_",
          "_24157_", "_24158_", "_24159_", "_24163_", "_24168_", "_24173_", "_24175_", "_24176_",
          "_24178_", "_24179_", "_24180_", "_24189_", "_24190_", "_24191_", "_24192_", "_24200_",
          "_24201_", "_24203_", "_24204_", "_24205_", "_24206_", "_24222_", "_24254_", "_24255_",
          "_24256_", "_24257_", "_24258_", "_24260_", "_24261_", "_24262_", "_24263_", "_24264_",
          "_24265_", "_24266_", "_24267_", "_24270_", "_24271_", "_24272_", "_24273_", "_24274_",
          "_24275_", "_24276_", "_24277_", "_24278_", "_24280_", "_24281_", "_24283_", "_24284_",
          "_24286_", "_24287_", "_24289_", "_24290_", "_24291_", "_24292_", "_24301_", "_24302_",
          "_24304_", "_24305_", "_24306_", "_24307_", "_24308_", "_24309_", "_24310_", "_24311_",
          "_24312_", "_24313_", "_24314_", "_24315_", "_24316_", "_24318_", "_24319_", "_24324_",
          "_24326_", "_24327_", "_24330_", "_24331_", "_24333_", "_24335_", "_24336_", "_24337_",
          "_24339_", "_24340_", "_24341_", "_24342_", "_24343_", "_24344_", "_24345_", "_24348_",
          "_24349_", "_24351_", "_24352_", "_24353_", "_24360_", "_24369_", "_24371_", "_24372_",
          "_24376_", "_24377_", "_24378_", "_24410_", "_24412_", "_24413_", "_24414_", "_24415_",
          "_24418_", "_24419_", "_24420_", "_24421_", "_24422_", "_24423_", "_24424_", "_24425_",
          "_24427_", "_24430_", "_24431_", "_24432_", "_24435_", "_24436_", "_24437_", "_24438_",
          "_24439_", "_24441_", "_24510_", "_24527_", "_24528_", "_24530_", "_24531_", "_24532_",
          "_24541_", "_24542_", "_24544_", "_24545_", "_24547_", "_24548_", "_24549_", "_24551_",
          "_24552_", "_24554_", "_24555_", "_24556_", "_24558_", "_24559_", "_24561_", "_24562_",
          "_24563_", "_24565_", "_24566_", "_24570_", "_24571_", "_24572_", "_24573_", "_24575_",
          "_24576_", "_24577_", "_24580_", "_24581_", "_24582_", "_24585_", "_24586_", "_24587_",
          "_24588_", "_24589_", "_24591_", "_24592_", "_24594_", "_24595_", "_24596_", "_24597_",
          "_24598_", "_24599_", "_24600_", "_24602_", "_24603_", "_24604_", "_24606_", "_24607_",
          "_24609_", "_24610_", "_24617_", "_24618_", "_24634_", "_24664_", "_24665_", "_24666_",
          "_24699_", "_24729_", "_24731_", "_24732_", "_24733_", "_24734_", "_24735_", "_24737_",
          "_24738_", "_24739_", "_24740_", "_24741_", "_24742_", "_28355_", "_28356_", "_28357_",
          "_28358_", "_28359_", "_28360_", "_28361_", "_28362_", "_28363_", "_28364_", "_28366_",
          "_28367_", "_32655_", "_32656_", "_32854_", "_32855_", "_33056_", "_33057_", "_33058_",
          "_33059_", "_33060_", "_33061_", "_33063_", "_33064_", "_33065_", "_33066_", "_33067_",
          "_33079_", "_33080_", "_33081_", "_33082_", "_33083_", "_33084_", "_33085_", "_33086_",
          "_33087_", "_33088_", "_33089_", "fanout285"
]

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 1000

# ----------------------------------------------------------------------------
# Faults of the change
# ----------------------------------------------------------------------------

# Each is planted in the patched copy under build/eco/src, and the bench must
# fail on it.
[[fault]]
patch = "tests/cases/eco_faults/upper_without_guard.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/learn_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/current_ping_list.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/last_entry_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/count_wrap.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/narrow_reach.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/learn_reset_high.patch"
fails = "bench"
