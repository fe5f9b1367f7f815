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
    "_32062_", "_33884_", "_33891_", "_34074_", "_34089_", "_34090_",
    "_34094_", "_34095_", "_35202_", "_37252_", "_37263_", "_37270_",
    "_37271_", "_37272_", "_37273_", "_37275_", "_37276_", "_37278_",
    "_37303_", "_37304_", "_37305_", "_37306_", "_37307_", "_37308_",
    "_37309_", "_41239_", "_42176_", "_42181_", "_42233_", "_42240_",
    "_42241_", "_42242_", "_42243_", "_42249_", "_42254_", "_42298_",
    "_42309_", "_42315_", "_42316_", "_42319_", "_42331_", "_42338_",
    "_42359_", "_42383_", "_42389_", "_42390_", "_42392_", "_42434_",
    "_42443_", "_42447_", "_42464_", "_42465_", "_42466_", "_42553_",
    "_42557_", "_42559_", "_42560_", "_42561_", "_42581_", "_42582_",
    "_42583_", "_42598_", "_42606_", "_42611_", "_42634_", "_42636_",
    "_42754_", "_42757_", "_42758_", "_42759_", "_42760_", "_42761_",
    "_42777_", "_42778_", "_42779_", "_42782_", "_42783_", "_42786_",
    "_42791_", "_42792_", "_42793_", "_42807_", "_42814_", "_42828_",
    "_42851_", "_42852_", "_42853_", "_42854_", "_42855_", "_42871_",
    "_42872_", "_42873_", "_42874_", "_42881_", "_42882_", "_42897_",
    "_42898_", "_42899_", "_42907_", "_42930_", "_42931_", "_42932_",
    "_42938_", "_42950_", "_42963_", "_42967_", "_42968_", "_42969_",
    "_42977_", "_42978_", "_42985_", "_42994_", "_42998_", "_42999_",
    "_43161_", "_43622_", "_44015_", "_44959_", "_44960_", "_44961_",
    "_46103_", "_46104_", "_46106_", "_46107_", "_46108_", "_46109_",
    "_46119_", "_46120_", "_46122_", "_46123_", "_46124_", "_46125_",
    "_46126_", "_46127_", "_46128_", "_46129_", "_46131_", "_46132_",
    "_46133_", "_46134_", "_46136_", "_46137_", "_46138_", "_46139_",
    "_46140_", "_46142_", "_46143_", "_46145_", "_46146_", "_46147_",
    "_46148_", "_46149_", "_46150_", "_46151_", "_46152_", "_46153_",
    "_46155_", "_46156_", "_46157_", "_46158_", "_46159_", "_46160_",
    "_46161_", "_46162_", "_46163_", "_46164_", "_46165_", "_46170_",
    "_46171_", "_46172_", "_46174_", "_46176_", "_46177_", "_46179_",
    "_46183_", "_46184_", "_46185_", "_46186_", "_46187_", "_46188_",
    "_46189_", "_46190_", "_46191_", "_46192_", "_46193_", "_46194_",
    "_46196_", "_46197_", "_46198_", "_46199_", "_46200_", "_46201_",
    "_46202_", "_46204_", "_46205_", "_46206_", "_46207_", "_46208_",
    "_46210_", "_46211_", "_46213_", "_46214_", "_46217_", "_46218_",
    "_46219_", "_46220_", "_46223_", "_46224_", "_46228_", "_46229_",
    "_46230_", "_46231_", "_46232_", "_46233_", "_46238_", "_46239_",
    "_46240_", "_46241_", "_46242_", "_46243_", "_46244_", "_46245_",
    "_46246_", "_46247_", "_46248_", "_46249_", "_46250_", "_46253_",
    "_46254_", "_46255_", "_46256_", "_46257_", "_46258_", "_46259_",
    "_46260_", "_46261_", "_46262_", "_46265_", "_46266_", "_46267_",
    "_46268_", "_46269_", "_46270_", "_46271_", "_46272_", "_46273_",
    "_46274_", "_46278_", "_46279_", "_46280_", "_46281_", "_46282_",
    "_46283_", "_46284_", "_46285_", "_46286_", "_46288_", "_46294_",
    "_46295_", "_46296_", "_46297_", "_46298_", "_46300_", "_46301_",
    "_46302_", "_46303_", "_46304_", "_46305_", "_46306_", "_46309_",
    "_46310_", "_46311_", "_46312_", "_46313_", "_46314_", "_46315_",
    "_46316_", "_46317_", "_46318_", "_46319_", "_46320_", "_46321_",
    "_46322_", "_46323_", "_46324_", "_46325_", "_46326_", "_46327_",
    "_46328_", "_46330_", "_46331_", "_46332_", "_46333_", "_46334_",
    "_46335_", "_46336_", "_46337_", "_46338_", "_46339_", "_46340_",
    "_46341_", "_46342_", "_46343_", "_46344_", "_46345_", "_46346_",
    "_46347_", "_46348_", "_46349_", "_46350_", "_46351_", "_46352_",
    "_46353_", "_46354_", "_46355_", "_46356_", "_46357_", "_46358_",
    "_46359_", "_46360_", "_46362_", "_46363_", "_46365_", "_46366_",
    "_46367_", "_46368_", "_46369_", "_46371_", "_46372_", "_46374_",
    "_46375_", "_46376_", "_46377_", "_46378_", "_46379_", "_46380_",
    "_46381_", "_46382_", "_46384_", "_46385_", "_46386_", "_46387_",
    "_46388_", "_46389_", "_46390_", "_46393_", "_46394_", "_46395_",
    "_46396_", "_46397_", "_46398_", "_46400_", "_46401_", "_46402_",
    "_46403_", "_46404_", "_46405_", "_46406_", "_46408_", "_46409_",
    "_46410_", "_46411_", "_46412_", "_46413_", "_46414_", "_46415_",
    "_46416_", "_46417_", "_46418_", "_46419_", "_46420_", "_46421_",
    "_46422_", "_46423_", "_46424_", "_46425_", "_46426_", "_46427_",
    "_46428_", "_46429_", "_46439_", "_46440_", "_46441_", "_46442_",
    "_46443_", "_46444_", "_46445_", "_46446_", "_46447_", "_46448_",
    "_46449_", "_46450_", "_46451_", "_46452_", "_46453_", "_46454_",
    "_46455_", "_46456_", "_46457_", "_46459_", "_46460_", "_46461_",
    "_46462_", "_46463_", "_46464_", "_46466_", "_46467_", "_46468_",
    "_46469_", "_46470_", "_46471_", "_46472_", "_46473_", "_46474_",
    "_46475_", "_46476_", "_46478_", "_46479_", "_46480_", "_46481_",
    "_46482_", "_46483_", "_46484_", "_46485_", "_46486_", "_46487_",
    "_46488_", "_46489_", "_46490_", "_46491_", "_46492_", "_46493_",
    "_46494_", "_46495_", "_46496_", "_46499_", "_46500_", "_46501_",
    "_46502_", "_46503_", "_46504_", "_46505_", "_46506_", "_46507_",
    "_46508_", "_46509_", "_46510_", "_46511_", "_46512_", "_46513_",
    "_46514_", "_46515_", "_46516_", "_46517_", "_46561_", "_46562_",
    "_46564_", "_46565_", "_46569_", "_47124_", "_47125_", "_47126_",
    "_47127_", "_47128_", "_47129_", "_47130_", "_47131_", "_47132_",
    "_47133_", "_47134_", "_47135_", "_47136_", "_47137_", "_47138_",
    "_47139_", "_47140_", "_47141_", "_47142_", "_47146_", "_47147_",
    "_47149_", "_47162_", "_47166_", "_47167_", "_47170_", "_47171_",
    "_47172_", "_47173_", "_47174_", "_47175_", "_47180_", "_47181_",
    "_47182_", "_47183_", "_47184_", "_47185_", "_47189_", "_47192_",
    "_47194_", "_47199_", "_47200_", "_47201_", "_47202_", "_47203_",
    "_47204_", "_47205_", "_47210_", "_47211_", "_47212_", "_47213_",
    "_47214_", "_47215_", "_47221_", "_47222_", "_47223_", "_47224_",
    "_47225_", "_47226_", "_47227_", "_47228_", "_47229_", "_47234_",
    "_47235_", "_47236_", "_47237_", "_47755_", "_48069_", "_48345_",
    "_48903_", "_48904_", "_48937_", "_48938_", "_48939_", "_48940_",
    "_48957_", "_48958_", "_48999_", "_49000_", "_52385_", "_52387_",
    "_52388_", "_52614_", "_52615_", "_52616_", "_52617_", "_52618_",
    "_56867_", "_57007_", "_57032_", "_57091_", "_57113_", "_57114_",
    "_57117_", "_57118_", "_57120_", "_57122_", "_57123_", "_57124_",
    "_57125_", "_57126_", "_57127_", "_57128_", "_57129_", "_57130_",
    "_57132_", "_57133_", "_57135_", "_57136_", "_57138_", "rebuffer10037",
    "rebuffer10155", "rebuffer10158", "rebuffer10159", "rebuffer10321", "rebuffer11503", "rebuffer11603",
    "rebuffer11605", "rebuffer4064", "rebuffer4250", "rebuffer4252", "rebuffer4253", "rebuffer4254",
    "rebuffer4257", "rebuffer4259", "rebuffer4261", "rebuffer4262", "rebuffer4265", "rebuffer4266",
    "rebuffer4267", "rebuffer4268", "rebuffer4269", "rebuffer4405", "rebuffer4406", "rebuffer4407",
    "rebuffer4408", "rebuffer4426", "rebuffer4427", "rebuffer4684", "rebuffer4685", "rebuffer4686",
    "rebuffer4687", "rebuffer4823", "rebuffer5547", "rebuffer5548", "rebuffer5551", "rebuffer5588",
    "rebuffer5611", "rebuffer5619", "rebuffer5622", "rebuffer5623", "rebuffer6756", "rebuffer6791",
    "rebuffer6965", "rebuffer7578", "rebuffer7667", "rebuffer7846", "rebuffer7857", "rebuffer8537",
    "rebuffer8786", "rebuffer8853", "rebuffer9034", "rebuffer9057", "rebuffer9073", "rebuffer9669",
    "remap11953", "remap11975", "remap11976", "u_reg_ctrl.held_h0[0]$_DFFE_PP_", "u_reg_ctrl.held_h0[1]$_DFFE_PP_", "u_reg_ctrl.held_h0[2]$_DFFE_PP_",
    "u_reg_ctrl.held_h0[3]$_DFFE_PP_", "u_reg_ctrl.held_h0[4]$_DFFE_PP_", "u_reg_ctrl.held_h0[5]$_DFFE_PP_", "u_reg_ctrl.held_h0[6]$_DFFE_PP_", "u_reg_ctrl.held_h0[7]$_DFFE_PP_", "u_reg_ctrl.held_h0[8]$_DFFE_PP_",
    "u_reg_ctrl.held_h0[9]$_DFFE_PP_", "u_reg_ctrl.held_h1[0]$_DFFE_PP_", "u_reg_ctrl.held_h1[1]$_DFFE_PP_", "u_reg_ctrl.held_h1[2]$_DFFE_PP_", "u_reg_ctrl.held_h1[3]$_DFFE_PP_", "u_reg_ctrl.held_h1[4]$_DFFE_PP_",
    "u_reg_ctrl.held_h1[5]$_DFFE_PP_", "u_reg_ctrl.held_h1[6]$_DFFE_PP_", "u_reg_ctrl.held_h1[7]$_DFFE_PP_", "u_reg_ctrl.held_h1[8]$_DFFE_PP_", "u_reg_ctrl.held_h1[9]$_DFFE_PP_", "u_reg_ctrl.second_walk$_SDFFE_PP0P_",
]
