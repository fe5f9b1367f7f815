# -----------------------------------------------------------------------------
# mpcp_dba_1024_b.toml : sign-off configuration of the derivative's revision B
# -----------------------------------------------------------------------------

include = ["signoff/mpcp_dba_1024.limits.toml", "signoff/mpcp_dba.common.toml", "signoff/mpcp_dba.modes.toml"]
name    = "mpcp_dba_1024_b"
design  = "designs/mpcp_dba_1024_b.json"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"
lib  = "build/eco/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"
lib  = "build/eco/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"
lib  = "build/eco/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------
# The derivative's workload power goal, which the change keeps.
[[goal]]
figure = "power_mw"
max    = 28.5

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# files.synth is revision B's patched RTL synthesized as the derivative is,
# the reference of the equivalence check.
[files]
synth = "build/revb1024/flow/synth/mpcp_dba.v"
def   = "build/revb1024/flow/final/mpcp_dba.def"
gds   = "build/revb1024/flow/final/mpcp_dba.gds"

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------
# The removed cells are the dead gates of the old cones that the eco stage
# swept, as it lists them in build/revb1024/flow/eco/removed_cells.txt, and the
# added flip-flops are the new clock sinks of revision B's registers. The
# names below are written in by eco/revb1024/frozen.py from those lists.
[frozen]
start  = "build/llid1024/flow/size/mpcp_dba.def"
keep   = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision B is a functional ECO on the derivative's sized and routed layout: the old cones' dead gates are removed and the held hashes and the second-search flag are new flip-flops on the reg_ctrl clock gate's leaves"
except = [
    "_28668_", "_32022_", "_34042_", "_35546_", "_35552_", "_35553_",
    "_35554_", "_35555_", "_36581_", "_36582_", "_37717_", "_37718_",
    "_37724_", "_37725_", "_37726_", "_37727_", "_37729_", "_37730_",
    "_37731_", "_37732_", "_37733_", "_37734_", "_37735_", "_37769_",
    "_37772_", "_37957_", "_37958_", "_38212_", "_41299_", "_41307_",
    "_41392_", "_41393_", "_41394_", "_42597_", "_42622_", "_42623_",
    "_42624_", "_42648_", "_42751_", "_42756_", "_42759_", "_42764_",
    "_42765_", "_42767_", "_42770_", "_42806_", "_42813_", "_42814_",
    "_42820_", "_42821_", "_42943_", "_42944_", "_42965_", "_42966_",
    "_42967_", "_42991_", "_42992_", "_43004_", "_43005_", "_43012_",
    "_43028_", "_43029_", "_43030_", "_43049_", "_43052_", "_43053_",
    "_43054_", "_43055_", "_43056_", "_43069_", "_43070_", "_43074_",
    "_43075_", "_43076_", "_43077_", "_43078_", "_43094_", "_43095_",
    "_43097_", "_43098_", "_43145_", "_43146_", "_43149_", "_43150_",
    "_43151_", "_43152_", "_43153_", "_43154_", "_43155_", "_43168_",
    "_43169_", "_43173_", "_43180_", "_43181_", "_43182_", "_43183_",
    "_43188_", "_43193_", "_43194_", "_43195_", "_43206_", "_43207_",
    "_43214_", "_43237_", "_43238_", "_43240_", "_43241_", "_43242_",
    "_43243_", "_43244_", "_43245_", "_43260_", "_43261_", "_43277_",
    "_43289_", "_43291_", "_43298_", "_43299_", "_43328_", "_43329_",
    "_43330_", "_43343_", "_43344_", "_43345_", "_43373_", "_43388_",
    "_43389_", "_43390_", "_43402_", "_43404_", "_43405_", "_43406_",
    "_43410_", "_43415_", "_43421_", "_43430_", "_43437_", "_43438_",
    "_43453_", "_43454_", "_43455_", "_43502_", "_43511_", "_43512_",
    "_43513_", "_43514_", "_43526_", "_43527_", "_43528_", "_43554_",
    "_43861_", "_43862_", "_43863_", "_43864_", "_43865_", "_44723_",
    "_45051_", "_45052_", "_45053_", "_45892_", "_46138_", "_46139_",
    "_46140_", "_46141_", "_46143_", "_46144_", "_46145_", "_46147_",
    "_46148_", "_46151_", "_46152_", "_46154_", "_46155_", "_46156_",
    "_46157_", "_46158_", "_46159_", "_46160_", "_46162_", "_46164_",
    "_46165_", "_46166_", "_46167_", "_46168_", "_46169_", "_46170_",
    "_46171_", "_46172_", "_46174_", "_46175_", "_46177_", "_46178_",
    "_46179_", "_46181_", "_46182_", "_46187_", "_46189_", "_46190_",
    "_46191_", "_46194_", "_46195_", "_46196_", "_46197_", "_46198_",
    "_46199_", "_46200_", "_46201_", "_46205_", "_46206_", "_46207_",
    "_46208_", "_46209_", "_46210_", "_46211_", "_46212_", "_46213_",
    "_46214_", "_46215_", "_46216_", "_46221_", "_46222_", "_46223_",
    "_46224_", "_46225_", "_46226_", "_46227_", "_46228_", "_46229_",
    "_46230_", "_46231_", "_46232_", "_46233_", "_46236_", "_46237_",
    "_46239_", "_46240_", "_46241_", "_46242_", "_46243_", "_46245_",
    "_46246_", "_46247_", "_46250_", "_46251_", "_46253_", "_46254_",
    "_46255_", "_46256_", "_46258_", "_46259_", "_46260_", "_46261_",
    "_46262_", "_46263_", "_46264_", "_46265_", "_46266_", "_46267_",
    "_46268_", "_46269_", "_46270_", "_46271_", "_46272_", "_46273_",
    "_46274_", "_46275_", "_46276_", "_46277_", "_46278_", "_46280_",
    "_46281_", "_46282_", "_46283_", "_46284_", "_46285_", "_46286_",
    "_46287_", "_46288_", "_46289_", "_46290_", "_46291_", "_46292_",
    "_46293_", "_46294_", "_46295_", "_46296_", "_46297_", "_46303_",
    "_46304_", "_46307_", "_46310_", "_46311_", "_46312_", "_46313_",
    "_46314_", "_46315_", "_46316_", "_46317_", "_46318_", "_46319_",
    "_46320_", "_46321_", "_46322_", "_46323_", "_46324_", "_46325_",
    "_46326_", "_46327_", "_46328_", "_46329_", "_46331_", "_46333_",
    "_46334_", "_46336_", "_46337_", "_46338_", "_46339_", "_46340_",
    "_46341_", "_46342_", "_46343_", "_46344_", "_46345_", "_46346_",
    "_46347_", "_46348_", "_46349_", "_46350_", "_46351_", "_46353_",
    "_46354_", "_46357_", "_46358_", "_46360_", "_46361_", "_46362_",
    "_46363_", "_46364_", "_46365_", "_46366_", "_46367_", "_46368_",
    "_46369_", "_46370_", "_46371_", "_46372_", "_46373_", "_46374_",
    "_46375_", "_46376_", "_46377_", "_46378_", "_46379_", "_46380_",
    "_46383_", "_46384_", "_46385_", "_46386_", "_46387_", "_46388_",
    "_46389_", "_46390_", "_46391_", "_46392_", "_46393_", "_46394_",
    "_46395_", "_46396_", "_46397_", "_46398_", "_46399_", "_46400_",
    "_46401_", "_46402_", "_46403_", "_46404_", "_46405_", "_46406_",
    "_46407_", "_46408_", "_46409_", "_46410_", "_46411_", "_46412_",
    "_46413_", "_46414_", "_46416_", "_46417_", "_46418_", "_46420_",
    "_46421_", "_46422_", "_46423_", "_46424_", "_46425_", "_46426_",
    "_46427_", "_46428_", "_46429_", "_46430_", "_46431_", "_46432_",
    "_46433_", "_46434_", "_46435_", "_46436_", "_46437_", "_46438_",
    "_46439_", "_46440_", "_46442_", "_46443_", "_46446_", "_46447_",
    "_46448_", "_46449_", "_46450_", "_46451_", "_46452_", "_46453_",
    "_46454_", "_46455_", "_46456_", "_46458_", "_46459_", "_46460_",
    "_46462_", "_46465_", "_46466_", "_46467_", "_46468_", "_46469_",
    "_46470_", "_46471_", "_46472_", "_46473_", "_46474_", "_46475_",
    "_46476_", "_46477_", "_46478_", "_46479_", "_46480_", "_46481_",
    "_46482_", "_46483_", "_46484_", "_46485_", "_46486_", "_46489_",
    "_46490_", "_46491_", "_46492_", "_46493_", "_46494_", "_46495_",
    "_46496_", "_46497_", "_46498_", "_46499_", "_46500_", "_46501_",
    "_46502_", "_46503_", "_46504_", "_46508_", "_46509_", "_46510_",
    "_46512_", "_46513_", "_46514_", "_46515_", "_46516_", "_46517_",
    "_46518_", "_46519_", "_46520_", "_46521_", "_46522_", "_46523_",
    "_46524_", "_46525_", "_46526_", "_46527_", "_46528_", "_46530_",
    "_46531_", "_46532_", "_46533_", "_46534_", "_46535_", "_46536_",
    "_46537_", "_46538_", "_46539_", "_46540_", "_46541_", "_46542_",
    "_46543_", "_46544_", "_46545_", "_46546_", "_46586_", "_46614_",
    "_47066_", "_47067_", "_47070_", "_47071_", "_47072_", "_47079_",
    "_47080_", "_47081_", "_47082_", "_47083_", "_47084_", "_47085_",
    "_47086_", "_47087_", "_47088_", "_47089_", "_47090_", "_47091_",
    "_47092_", "_47093_", "_47094_", "_47095_", "_47096_", "_47097_",
    "_47098_", "_47099_", "_47100_", "_47213_", "_47214_", "_47215_",
    "_47216_", "_47217_", "_47220_", "_47224_", "_47225_", "_47226_",
    "_47227_", "_47229_", "_47230_", "_47236_", "_47237_", "_47238_",
    "_47239_", "_47240_", "_47243_", "_47250_", "_47251_", "_47254_",
    "_47255_", "_47450_", "_48027_", "_48081_", "_48082_", "_48083_",
    "_48084_", "_48092_", "_48093_", "_48106_", "_48107_", "_48108_",
    "_48109_", "_48110_", "_55487_", "_56726_", "_56727_", "_56760_",
    "_56805_", "_56806_", "_56807_", "_56808_", "_56811_", "_56812_",
    "_56813_", "_56814_", "_56835_", "_56836_", "_56837_", "_56838_",
    "_56839_", "_56840_", "_56841_", "_56842_", "_56843_", "_56844_",
    "_56845_", "_56847_", "_56848_", "_56849_", "_56850_", "_56851_",
    "_56852_", "_56853_", "_56854_", "_56855_", "_56856_", "_56857_",
    "_56858_", "_56859_", "_56863_", "rebuffer10050", "rebuffer12540", "rebuffer12837",
    "rebuffer12838", "rebuffer12839", "rebuffer13867", "rebuffer13913", "rebuffer13921", "rebuffer13931",
    "rebuffer3733", "rebuffer4085", "rebuffer4217", "rebuffer4218", "rebuffer4219", "rebuffer4220",
    "rebuffer4223", "rebuffer4345", "rebuffer4468", "rebuffer4571", "rebuffer4572", "rebuffer5434",
    "rebuffer5436", "rebuffer5446", "rebuffer5449", "rebuffer5453", "rebuffer5456", "rebuffer5458",
    "rebuffer5459", "rebuffer5460", "rebuffer5461", "rebuffer5475", "rebuffer5476", "rebuffer5478",
    "rebuffer5480", "rebuffer5481", "rebuffer5482", "rebuffer5483", "rebuffer5484", "rebuffer5485",
    "rebuffer5486", "rebuffer6931", "rebuffer6933", "rebuffer6934", "rebuffer6935", "rebuffer6936",
    "rebuffer6937", "rebuffer6938", "rebuffer6939", "rebuffer6940", "rebuffer6959", "rebuffer6960",
    "rebuffer7100", "rebuffer7101", "rebuffer7103", "rebuffer7104", "rebuffer7909", "rebuffer7940",
    "rebuffer7941", "rebuffer7980", "rebuffer8845", "rebuffer8846", "rebuffer9088", "rebuffer9676",
    "rebuffer9677", "rebuffer9756", "remap11788", "remap11869", "remap11971", "remap13234",
    "remap13290", "remap13427", "u_reg_ctrl.held_h0[0]$_DFFE_PP_", "u_reg_ctrl.held_h0[1]$_DFFE_PP_", "u_reg_ctrl.held_h0[2]$_DFFE_PP_", "u_reg_ctrl.held_h0[3]$_DFFE_PP_",
    "u_reg_ctrl.held_h0[4]$_DFFE_PP_", "u_reg_ctrl.held_h0[5]$_DFFE_PP_", "u_reg_ctrl.held_h0[6]$_DFFE_PP_", "u_reg_ctrl.held_h0[7]$_DFFE_PP_", "u_reg_ctrl.held_h0[8]$_DFFE_PP_", "u_reg_ctrl.held_h0[9]$_DFFE_PP_",
    "u_reg_ctrl.held_h1[0]$_DFFE_PP_", "u_reg_ctrl.held_h1[1]$_DFFE_PP_", "u_reg_ctrl.held_h1[2]$_DFFE_PP_", "u_reg_ctrl.held_h1[3]$_DFFE_PP_", "u_reg_ctrl.held_h1[4]$_DFFE_PP_", "u_reg_ctrl.held_h1[5]$_DFFE_PP_",
    "u_reg_ctrl.held_h1[6]$_DFFE_PP_", "u_reg_ctrl.held_h1[7]$_DFFE_PP_", "u_reg_ctrl.held_h1[8]$_DFFE_PP_", "u_reg_ctrl.held_h1[9]$_DFFE_PP_", "u_reg_ctrl.second_walk$_SDFFE_PP0P_",
]
