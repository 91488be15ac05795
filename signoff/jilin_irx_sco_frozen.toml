# Frozen parts of release 1.1's layout, written by scripts/frozen_except.py from the
# ECO stage's cell list. make eco-frozen rebuilds it, and sign-off compares the two.
[frozen]
start = "build/flow/jilin_irx_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO replaces the cones of the changed registers and repairs timing around them"
except = [
  # Cells of the old cones, used by the changed registers alone: 1104
  "_062074_",
  "_062075_",
  "_062612_",
  "_062645_",
  "_062646_",
  "_062741_",
  "_062746_",
  "_062751_",
  "_062752_",
  "_062753_",
  "_062756_",
  "_062763_",
  "_062766_",
  "_062770_",
  "_062771_",
  "_062772_",
  "_062773_",
  "_062774_",
  "_062775_",
  "_062776_",
  "_062777_",
  "_062778_",
  "_062780_",
  "_062781_",
  "_062782_",
  "_062783_",
  "_062784_",
  "_062785_",
  "_062786_",
  "_062787_",
  "_062788_",
  "_062789_",
  "_062790_",
  "_062791_",
  "_062792_",
  "_062793_",
  "_062794_",
  "_062795_",
  "_062797_",
  "_062798_",
  "_062799_",
  "_062801_",
  "_062802_",
  "_062803_",
  "_062804_",
  "_062805_",
  "_062806_",
  "_062807_",
  "_062808_",
  "_062809_",
  "_062810_",
  "_062811_",
  "_062812_",
  "_062813_",
  "_062814_",
  "_062815_",
  "_062816_",
  "_062817_",
  "_062818_",
  "_062819_",
  "_062820_",
  "_062821_",
  "_062822_",
  "_062823_",
  "_062824_",
  "_062825_",
  "_062826_",
  "_062827_",
  "_062828_",
  "_062829_",
  "_062830_",
  "_062831_",
  "_062832_",
  "_062835_",
  "_062836_",
  "_062837_",
  "_062838_",
  "_062839_",
  "_062840_",
  "_062841_",
  "_062842_",
  "_062843_",
  "_062844_",
  "_062845_",
  "_062846_",
  "_062847_",
  "_062848_",
  "_062849_",
  "_062850_",
  "_062851_",
  "_062852_",
  "_062853_",
  "_062854_",
  "_062855_",
  "_062856_",
  "_062857_",
  "_062858_",
  "_062859_",
  "_062860_",
  "_062861_",
  "_062862_",
  "_062863_",
  "_062864_",
  "_062865_",
  "_062866_",
  "_062867_",
  "_062868_",
  "_062869_",
  "_062870_",
  "_062871_",
  "_062872_",
  "_062873_",
  "_062874_",
  "_062875_",
  "_062876_",
  "_062877_",
  "_062878_",
  "_062963_",
  "_063011_",
  "_063017_",
  "_063018_",
  "_063019_",
  "_063020_",
  "_063021_",
  "_063022_",
  "_063023_",
  "_063024_",
  "_063025_",
  "_063026_",
  "_063027_",
  "_063028_",
  "_063029_",
  "_063030_",
  "_063031_",
  "_063032_",
  "_063033_",
  "_063034_",
  "_063035_",
  "_063036_",
  "_063037_",
  "_063038_",
  "_063039_",
  "_063040_",
  "_063041_",
  "_063042_",
  "_063043_",
  "_063044_",
  "_063045_",
  "_063046_",
  "_063047_",
  "_063048_",
  "_063049_",
  "_063050_",
  "_063051_",
  "_063052_",
  "_063053_",
  "_063086_",
  "_063492_",
  "_063493_",
  "_063494_",
  "_063495_",
  "_063500_",
  "_063501_",
  "_063502_",
  "_063503_",
  "_063504_",
  "_063505_",
  "_063506_",
  "_063507_",
  "_063508_",
  "_063509_",
  "_063510_",
  "_063511_",
  "_063512_",
  "_063513_",
  "_063514_",
  "_063515_",
  "_063516_",
  "_063517_",
  "_063518_",
  "_063519_",
  "_063520_",
  "_063521_",
  "_063522_",
  "_063523_",
  "_063524_",
  "_063525_",
  "_063526_",
  "_063527_",
  "_063528_",
  "_063529_",
  "_063530_",
  "_063531_",
  "_063532_",
  "_063533_",
  "_063534_",
  "_063535_",
  "_063536_",
  "_063537_",
  "_063538_",
  "_063539_",
  "_063540_",
  "_063541_",
  "_063542_",
  "_063543_",
  "_063544_",
  "_063545_",
  "_063546_",
  "_063547_",
  "_063548_",
  "_063549_",
  "_063550_",
  "_063551_",
  "_063552_",
  "_063553_",
  "_063554_",
  "_063555_",
  "_063556_",
  "_063557_",
  "_063558_",
  "_063559_",
  "_063560_",
  "_063561_",
  "_063562_",
  "_063563_",
  "_063564_",
  "_063565_",
  "_063566_",
  "_063567_",
  "_063568_",
  "_063569_",
  "_063570_",
  "_063571_",
  "_063572_",
  "_063573_",
  "_063574_",
  "_063575_",
  "_063576_",
  "_063577_",
  "_063578_",
  "_063579_",
  "_063580_",
  "_063581_",
  "_063582_",
  "_063583_",
  "_063584_",
  "_063585_",
  "_063586_",
  "_063587_",
  "_063588_",
  "_063589_",
  "_063590_",
  "_063591_",
  "_063592_",
  "_063593_",
  "_063594_",
  "_063595_",
  "_063596_",
  "_063597_",
  "_063598_",
  "_063599_",
  "_063600_",
  "_063601_",
  "_063602_",
  "_063603_",
  "_063604_",
  "_063605_",
  "_063606_",
  "_063736_",
  "_063764_",
  "_067496_",
  "_072435_",
  "_072437_",
  "_072438_",
  "_072441_",
  "_072442_",
  "_072445_",
  "_072446_",
  "_072450_",
  "_072453_",
  "_072455_",
  "_072458_",
  "_072459_",
  "_072461_",
  "_073135_",
  "_073136_",
  "_073137_",
  "_073138_",
  "_073139_",
  "_073140_",
  "_073141_",
  "_073142_",
  "_073143_",
  "_073144_",
  "_073145_",
  "_073146_",
  "_073147_",
  "_073148_",
  "_073149_",
  "_073150_",
  "_073151_",
  "_073152_",
  "_073153_",
  "_073154_",
  "_073155_",
  "_073156_",
  "_073157_",
  "_073158_",
  "_073159_",
  "_073160_",
  "_073161_",
  "_073162_",
  "_073163_",
  "_073164_",
  "_073165_",
  "_073166_",
  "_073167_",
  "_073168_",
  "_073189_",
  "_073191_",
  "_073193_",
  "_073195_",
  "_073197_",
  "_073198_",
  "_073201_",
  "_073203_",
  "_073205_",
  "_074077_",
  "_074078_",
  "_074079_",
  "_074080_",
  "_074081_",
  "_074082_",
  "_074083_",
  "_074131_",
  "_077800_",
  "_078787_",
  "_079134_",
  "_079135_",
  "_079136_",
  "_079137_",
  "_079138_",
  "_079139_",
  "_079140_",
  "_079141_",
  "_079142_",
  "_079143_",
  "_079144_",
  "_079145_",
  "_079146_",
  "_079147_",
  "_079148_",
  "_079149_",
  "_079150_",
  "_079151_",
  "_079152_",
  "_079153_",
  "_079154_",
  "_079155_",
  "_079156_",
  "_079157_",
  "_079158_",
  "_079159_",
  "_079160_",
  "_079161_",
  "_079162_",
  "_079163_",
  "_079164_",
  "_079165_",
  "_079166_",
  "_079167_",
  "_079168_",
  "_079169_",
  "_079170_",
  "_079171_",
  "_079172_",
  "_079173_",
  "_079174_",
  "_079175_",
  "_079176_",
  "_079177_",
  "_079178_",
  "_079179_",
  "_079180_",
  "_079181_",
  "_079237_",
  "_079238_",
  "_079239_",
  "_079240_",
  "_079241_",
  "_079242_",
  "_079243_",
  "_079244_",
  "_079245_",
  "_079246_",
  "_079247_",
  "_079248_",
  "_079249_",
  "_079250_",
  "_079251_",
  "_079253_",
  "_079254_",
  "_079256_",
  "_079257_",
  "_079258_",
  "_079260_",
  "_079318_",
  "_079346_",
  "_079347_",
  "_079348_",
  "_079624_",
  "_079625_",
  "_079737_",
  "_080304_",
  "_080305_",
  "_080307_",
  "_080308_",
  "_088278_",
  "_088279_",
  "_088280_",
  "_088281_",
  "_088390_",
  "_088391_",
  "_088392_",
  "_088393_",
  "_088394_",
  "_088395_",
  "_088396_",
  "_088397_",
  "_088398_",
  "_088399_",
  "_088400_",
  "_088401_",
  "_088402_",
  "_088403_",
  "_088404_",
  "_088405_",
  "_088406_",
  "_088407_",
  "_088408_",
  "_088409_",
  "_088410_",
  "_088411_",
  "_088412_",
  "_088413_",
  "_088414_",
  "_088415_",
  "_088416_",
  "_088417_",
  "_088418_",
  "_088419_",
  "_088420_",
  "_088421_",
  "_088422_",
  "_088423_",
  "_088424_",
  "_088425_",
  "_088426_",
  "_088427_",
  "_088428_",
  "_088429_",
  "_088430_",
  "_088431_",
  "_088432_",
  "_088433_",
  "_088434_",
  "_088435_",
  "_088436_",
  "_088437_",
  "_088438_",
  "_088439_",
  "_088440_",
  "_088441_",
  "_088442_",
  "_088443_",
  "_088444_",
  "_088445_",
  "_088446_",
  "_088447_",
  "_088448_",
  "_088449_",
  "_088450_",
  "_088451_",
  "_088452_",
  "_088453_",
  "_088454_",
  "_088455_",
  "_088456_",
  "_088457_",
  "_088458_",
  "_088459_",
  "_088460_",
  "_088461_",
  "_088462_",
  "_088463_",
  "_088464_",
  "_088465_",
  "_088466_",
  "_088467_",
  "_088468_",
  "_088469_",
  "_088470_",
  "_088471_",
  "_088472_",
  "_088473_",
  "_088474_",
  "_088475_",
  "_088476_",
  "_088477_",
  "_088478_",
  "_088479_",
  "_088480_",
  "_088481_",
  "_088482_",
  "_088483_",
  "_088484_",
  "_088485_",
  "_088486_",
  "_088487_",
  "_088488_",
  "_088489_",
  "_088490_",
  "_088491_",
  "_088492_",
  "_088493_",
  "_088494_",
  "_088495_",
  "_088496_",
  "_088497_",
  "_088498_",
  "_088499_",
  "_088500_",
  "_088501_",
  "_088502_",
  "_088503_",
  "_088504_",
  "_088505_",
  "_088506_",
  "_088507_",
  "_088508_",
  "_088509_",
  "_088510_",
  "_088511_",
  "_088512_",
  "_088513_",
  "_088514_",
  "_088515_",
  "_088516_",
  "_088517_",
  "_088518_",
  "_088519_",
  "_088520_",
  "_088521_",
  "_088522_",
  "_088523_",
  "_088524_",
  "_088525_",
  "_088526_",
  "_088527_",
  "_088528_",
  "_088529_",
  "_088530_",
  "_088531_",
  "_090465_",
  "_090467_",
  "_090931_",
  "_090932_",
  "_090933_",
  "_090934_",
  "_090935_",
  "_090945_",
  "_091009_",
  "_091010_",
  "_091229_",
  "_091366_",
  "_091367_",
  "_091368_",
  "_091369_",
  "_091410_",
  "_091411_",
  "_091412_",
  "_091413_",
  "_091414_",
  "_091415_",
  "_091416_",
  "_091483_",
  "_091484_",
  "_091486_",
  "_091487_",
  "_091488_",
  "_091489_",
  "_091492_",
  "_091493_",
  "_091497_",
  "_091498_",
  "_091499_",
  "_091500_",
  "_091501_",
  "_091502_",
  "_091503_",
  "_091504_",
  "_091505_",
  "_091506_",
  "_091507_",
  "_091508_",
  "_091509_",
  "_091510_",
  "_091511_",
  "_091512_",
  "_091513_",
  "_091514_",
  "_091515_",
  "_091516_",
  "_091517_",
  "_091518_",
  "_091519_",
  "_091520_",
  "_091521_",
  "_091522_",
  "_091523_",
  "_091524_",
  "_091525_",
  "_091526_",
  "_091527_",
  "_091528_",
  "_091529_",
  "_091530_",
  "_091531_",
  "_091532_",
  "_091533_",
  "_091534_",
  "_091535_",
  "_091536_",
  "_091537_",
  "_091538_",
  "_091539_",
  "_091540_",
  "_091541_",
  "_091542_",
  "_091543_",
  "_091544_",
  "_091545_",
  "_091546_",
  "_091547_",
  "_091548_",
  "_091549_",
  "_091550_",
  "_091551_",
  "_091552_",
  "_091553_",
  "_091554_",
  "_091555_",
  "_091556_",
  "_091557_",
  "_091558_",
  "_091559_",
  "_091560_",
  "_091561_",
  "_091562_",
  "_091563_",
  "_091564_",
  "_091565_",
  "_091566_",
  "_091567_",
  "_091568_",
  "_091569_",
  "_091570_",
  "_091571_",
  "_091572_",
  "_091573_",
  "_091574_",
  "_091575_",
  "_091576_",
  "_091577_",
  "_091578_",
  "_091579_",
  "_091580_",
  "_091581_",
  "_091582_",
  "_091583_",
  "_091584_",
  "_091585_",
  "_091610_",
  "_091611_",
  "_091612_",
  "_091613_",
  "_091615_",
  "_091616_",
  "_091617_",
  "_091618_",
  "_091619_",
  "_091620_",
  "_091621_",
  "_091622_",
  "_091623_",
  "_091624_",
  "_091625_",
  "_091626_",
  "_091627_",
  "_091628_",
  "_091629_",
  "_091630_",
  "_091631_",
  "_091632_",
  "_091633_",
  "_091635_",
  "_091636_",
  "_091637_",
  "_091638_",
  "_091639_",
  "_091640_",
  "_091641_",
  "_091642_",
  "_091643_",
  "_091644_",
  "_091645_",
  "_091646_",
  "_091647_",
  "_091648_",
  "_091649_",
  "_091650_",
  "_091651_",
  "_091652_",
  "_091653_",
  "_091654_",
  "_091655_",
  "_091656_",
  "_091657_",
  "_091669_",
  "_091670_",
  "_091671_",
  "_091672_",
  "_091673_",
  "_091674_",
  "_091675_",
  "_091676_",
  "_091677_",
  "_091678_",
  "_091679_",
  "_091680_",
  "_091681_",
  "_091682_",
  "_091683_",
  "_091684_",
  "_091685_",
  "_091686_",
  "_091687_",
  "_091688_",
  "_091689_",
  "_091690_",
  "_091691_",
  "_091692_",
  "_091693_",
  "_091694_",
  "_091695_",
  "_091696_",
  "_091697_",
  "_091698_",
  "_091699_",
  "_091700_",
  "_091701_",
  "_091702_",
  "_091703_",
  "_091704_",
  "_091848_",
  "_091849_",
  "_091850_",
  "_091851_",
  "_091852_",
  "_091853_",
  "_091854_",
  "_091855_",
  "_091856_",
  "_091857_",
  "_091858_",
  "_091859_",
  "_091860_",
  "_091861_",
  "_091862_",
  "_091863_",
  "_091864_",
  "_091865_",
  "_091866_",
  "_091867_",
  "_091868_",
  "_091869_",
  "_091870_",
  "_091871_",
  "_091872_",
  "_091873_",
  "_091874_",
  "_091875_",
  "_091876_",
  "_092204_",
  "_093695_",
  "_093696_",
  "_093697_",
  "_093698_",
  "_093699_",
  "_093787_",
  "_093959_",
  "_093960_",
  "_093961_",
  "_093962_",
  "_093963_",
  "_093964_",
  "_093965_",
  "_093966_",
  "_093967_",
  "_093968_",
  "_093969_",
  "_093970_",
  "_093971_",
  "_093972_",
  "_093973_",
  "_093974_",
  "_093975_",
  "_093976_",
  "_093977_",
  "_093978_",
  "_093979_",
  "_093980_",
  "_093981_",
  "_093982_",
  "_093983_",
  "_093984_",
  "_093985_",
  "_093986_",
  "_093987_",
  "_093988_",
  "_093989_",
  "_093990_",
  "_093991_",
  "_093992_",
  "_093993_",
  "_093994_",
  "_093995_",
  "_093996_",
  "_093997_",
  "_093998_",
  "_093999_",
  "_094000_",
  "_094001_",
  "_096490_",
  "_096491_",
  "_096495_",
  "_096539_",
  "_096598_",
  "_096754_",
  "_096755_",
  "_096756_",
  "_096757_",
  "_096758_",
  "_097526_",
  "_097544_",
  "_097545_",
  "_097546_",
  "_097547_",
  "_097548_",
  "_097549_",
  "_097550_",
  "_097551_",
  "_097552_",
  "_097553_",
  "_097554_",
  "_097555_",
  "_097556_",
  "_097843_",
  "_097844_",
  "_097845_",
  "_097846_",
  "_097847_",
  "_097848_",
  "_097849_",
  "_097850_",
  "_097851_",
  "_097852_",
  "_097853_",
  "_097854_",
  "_098111_",
  "_098120_",
  "_099240_",
  "_099243_",
  "_099439_",
  "_099442_",
  "_099443_",
  "_099444_",
  "_099445_",
  "_099446_",
  "_099447_",
  "_099448_",
  "_099449_",
  "_099450_",
  "_099451_",
  "_099452_",
  "_099453_",
  "_099454_",
  "_099455_",
  "_099456_",
  "_099457_",
  "_099458_",
  "_099459_",
  "_099460_",
  "_099461_",
  "_099462_",
  "_099463_",
  "_099464_",
  "_099465_",
  "_099466_",
  "_099467_",
  "_099468_",
  "_099469_",
  "_099470_",
  "_099471_",
  "_099472_",
  "_099475_",
  "_099476_",
  "_099477_",
  "_099478_",
  "_099479_",
  "_099480_",
  "_099483_",
  "_099484_",
  "_099485_",
  "_099486_",
  "_099487_",
  "_099488_",
  "_099489_",
  "_099490_",
  "_099491_",
  "_099492_",
  "_099493_",
  "_099494_",
  "_099495_",
  "_099496_",
  "_099497_",
  "_099500_",
  "_099502_",
  "_099503_",
  "_099504_",
  "_099505_",
  "_099506_",
  "_099507_",
  "_099508_",
  "_099509_",
  "_099510_",
  "_099511_",
  "_099512_",
  "_099513_",
  "_099514_",
  "_099515_",
  "_099516_",
  "_099517_",
  "_099518_",
  "_099519_",
  "_099520_",
  "_099521_",
  "_099522_",
  "_099523_",
  "_099524_",
  "_099525_",
  "_099526_",
  "_099527_",
  "_099528_",
  "_099529_",
  "_099530_",
  "_099531_",
  "_099534_",
  "_099535_",
  "_099536_",
  "_099537_",
  "_099538_",
  "_099541_",
  "_099542_",
  "_099543_",
  "_099544_",
  "_099545_",
  "_099546_",
  "_099547_",
  "_099548_",
  "_099549_",
  "_099550_",
  "_099551_",
  "_099552_",
  "_099553_",
  "_099554_",
  "_099555_",
  "_099556_",
  "_099557_",
  "_099558_",
  "_099559_",
  "_100497_",
  "_100498_",
  "_100577_",
  "_100578_",
  "_100579_",
  "_100580_",
  "_100596_",
  "_100597_",
  "_100609_",
  "_100610_",
  "_100624_",
  "_100655_",
  "_100656_",
  "_100657_",
  "_100658_",
  "_100659_",
  "_100660_",
  "_100661_",
  "_100662_",
  "_100857_",
  "_100931_",
  "_100932_",
  "_100933_",
  "_100934_",
  "_100935_",
  "_100936_",
  "_100937_",
  "_100938_",
  "_100939_",
  "_100940_",
  "_100941_",
  "_100952_",
  "_100953_",
  "_100954_",
  "_100955_",
  "_100956_",
  "_100957_",
  "_100958_",
  "_100959_",
  "_100960_",
  "_100961_",
  "_100962_",
  "_100963_",
  "_100964_",
  "_100965_",
  "_100966_",
  "_100967_",
  "_100968_",
  "_100969_",
  "_100970_",
  "_100971_",
  "_100972_",
  "_100973_",
  "_100974_",
  "_100975_",
  "_100976_",
  "_100977_",
  "_100978_",
  "_100979_",
  "_100980_",
  "_100981_",
  "_100982_",
  "_100983_",
  "_100984_",
  "_100985_",
  "_100986_",
  "_100987_",
  "_100988_",
  "_100989_",
  "_100990_",
  "_100991_",
  "_100992_",
  "_101591_",
  "_101606_",
  "_102921_",
  "_102997_",
  "_103023_",
  "_103545_",
  "_103546_",
  "_103547_",
  "_103548_",
  "_103549_",
  "_103550_",
  "_103551_",
  "rebuffer1301",
  "rebuffer1307",
  "rebuffer1308",
  "rebuffer1310",
  "rebuffer1311",
  "rebuffer1312",
  "rebuffer1314",
  "rebuffer1316",
  "rebuffer1317",
  "rebuffer1318",
  "rebuffer1319",
  "rebuffer1330",
  "rebuffer3147",
  "rebuffer3193",
  "rebuffer3194",
  "rebuffer3300",
  "rebuffer3511",
  "rebuffer3800",
  "rebuffer4862",
  "rebuffer4863",
  "rebuffer4871",
  "remap7656",
  "remap7719",
  "remap7758",
  "remap7790",
  "remap7791",
  "remap7798",
  "remap7799",
  "remap7859",
  # Cells resized by the timing repair: 0
  # Cells that the timing repair's legalizer moved aside: 0
  # New registers, which join the clock tree as sinks: 275
  "u_equalizer.slope_offset[0]$_DFFE_PP_",
  "u_equalizer.slope_offset[10]$_DFFE_PP_",
  "u_equalizer.slope_offset[11]$_DFFE_PP_",
  "u_equalizer.slope_offset[12]$_DFFE_PP_",
  "u_equalizer.slope_offset[13]$_DFFE_PP_",
  "u_equalizer.slope_offset[14]$_DFFE_PP_",
  "u_equalizer.slope_offset[15]$_DFFE_PP_",
  "u_equalizer.slope_offset[16]$_DFFE_PP_",
  "u_equalizer.slope_offset[17]$_DFFE_PP_",
  "u_equalizer.slope_offset[18]$_DFFE_PP_",
  "u_equalizer.slope_offset[19]$_DFFE_PP_",
  "u_equalizer.slope_offset[1]$_DFFE_PP_",
  "u_equalizer.slope_offset[20]$_DFFE_PP_",
  "u_equalizer.slope_offset[21]$_DFFE_PP_",
  "u_equalizer.slope_offset[22]$_DFFE_PP_",
  "u_equalizer.slope_offset[23]$_DFFE_PP_",
  "u_equalizer.slope_offset[24]$_DFFE_PP_",
  "u_equalizer.slope_offset[25]$_DFFE_PP_",
  "u_equalizer.slope_offset[26]$_DFFE_PP_",
  "u_equalizer.slope_offset[27]$_DFFE_PP_",
  "u_equalizer.slope_offset[28]$_DFFE_PP_",
  "u_equalizer.slope_offset[29]$_DFFE_PP_",
  "u_equalizer.slope_offset[2]$_DFFE_PP_",
  "u_equalizer.slope_offset[30]$_DFFE_PP_",
  "u_equalizer.slope_offset[31]$_DFFE_PP_",
  "u_equalizer.slope_offset[32]$_DFFE_PP_",
  "u_equalizer.slope_offset[33]$_DFFE_PP_",
  "u_equalizer.slope_offset[34]$_DFFE_PP_",
  "u_equalizer.slope_offset[35]$_DFFE_PP_",
  "u_equalizer.slope_offset[36]$_DFFE_PP_",
  "u_equalizer.slope_offset[37]$_DFFE_PP_",
  "u_equalizer.slope_offset[38]$_DFFE_PP_",
  "u_equalizer.slope_offset[39]$_DFFE_PP_",
  "u_equalizer.slope_offset[3]$_DFFE_PP_",
  "u_equalizer.slope_offset[4]$_DFFE_PP_",
  "u_equalizer.slope_offset[5]$_DFFE_PP_",
  "u_equalizer.slope_offset[6]$_DFFE_PP_",
  "u_equalizer.slope_offset[7]$_DFFE_PP_",
  "u_equalizer.slope_offset[8]$_DFFE_PP_",
  "u_equalizer.slope_offset[9]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[0]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[10]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[11]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[12]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[13]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[14]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[15]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[1]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[2]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[3]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[4]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[5]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[6]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[7]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[8]$_DFFE_PP_",
  "u_reg_file.cfg_sco_track_share[9]$_DFFE_PP_",
  "u_sco_tracker.absorbed[0]$_DFFE_PP_",
  "u_sco_tracker.absorbed[10]$_DFFE_PP_",
  "u_sco_tracker.absorbed[11]$_DFFE_PP_",
  "u_sco_tracker.absorbed[12]$_DFFE_PP_",
  "u_sco_tracker.absorbed[13]$_DFFE_PP_",
  "u_sco_tracker.absorbed[14]$_DFFE_PP_",
  "u_sco_tracker.absorbed[15]$_DFFE_PP_",
  "u_sco_tracker.absorbed[16]$_DFFE_PP_",
  "u_sco_tracker.absorbed[17]$_DFFE_PP_",
  "u_sco_tracker.absorbed[18]$_DFFE_PP_",
  "u_sco_tracker.absorbed[19]$_DFFE_PP_",
  "u_sco_tracker.absorbed[1]$_DFFE_PP_",
  "u_sco_tracker.absorbed[20]$_DFFE_PP_",
  "u_sco_tracker.absorbed[21]$_DFFE_PP_",
  "u_sco_tracker.absorbed[22]$_DFFE_PP_",
  "u_sco_tracker.absorbed[23]$_DFFE_PP_",
  "u_sco_tracker.absorbed[24]$_DFFE_PP_",
  "u_sco_tracker.absorbed[25]$_DFFE_PP_",
  "u_sco_tracker.absorbed[26]$_DFFE_PP_",
  "u_sco_tracker.absorbed[27]$_DFFE_PP_",
  "u_sco_tracker.absorbed[28]$_DFFE_PP_",
  "u_sco_tracker.absorbed[29]$_DFFE_PP_",
  "u_sco_tracker.absorbed[2]$_DFFE_PP_",
  "u_sco_tracker.absorbed[30]$_DFFE_PP_",
  "u_sco_tracker.absorbed[31]$_DFFE_PP_",
  "u_sco_tracker.absorbed[32]$_DFFE_PP_",
  "u_sco_tracker.absorbed[33]$_DFFE_PP_",
  "u_sco_tracker.absorbed[34]$_DFFE_PP_",
  "u_sco_tracker.absorbed[35]$_DFFE_PP_",
  "u_sco_tracker.absorbed[36]$_DFFE_PP_",
  "u_sco_tracker.absorbed[37]$_DFFE_PP_",
  "u_sco_tracker.absorbed[38]$_DFFE_PP_",
  "u_sco_tracker.absorbed[39]$_DFFE_PP_",
  "u_sco_tracker.absorbed[3]$_DFFE_PP_",
  "u_sco_tracker.absorbed[4]$_DFFE_PP_",
  "u_sco_tracker.absorbed[5]$_DFFE_PP_",
  "u_sco_tracker.absorbed[6]$_DFFE_PP_",
  "u_sco_tracker.absorbed[7]$_DFFE_PP_",
  "u_sco_tracker.absorbed[8]$_DFFE_PP_",
  "u_sco_tracker.absorbed[9]$_DFFE_PP_",
  "u_sco_tracker.absorbing$_DFFE_PP_",
  "u_sco_tracker.compensation[0]$_DFFE_PP_",
  "u_sco_tracker.compensation[10]$_DFFE_PP_",
  "u_sco_tracker.compensation[11]$_DFFE_PP_",
  "u_sco_tracker.compensation[12]$_DFFE_PP_",
  "u_sco_tracker.compensation[13]$_DFFE_PP_",
  "u_sco_tracker.compensation[14]$_DFFE_PP_",
  "u_sco_tracker.compensation[15]$_DFFE_PP_",
  "u_sco_tracker.compensation[16]$_DFFE_PP_",
  "u_sco_tracker.compensation[17]$_DFFE_PP_",
  "u_sco_tracker.compensation[18]$_DFFE_PP_",
  "u_sco_tracker.compensation[19]$_DFFE_PP_",
  "u_sco_tracker.compensation[1]$_DFFE_PP_",
  "u_sco_tracker.compensation[20]$_DFFE_PP_",
  "u_sco_tracker.compensation[21]$_DFFE_PP_",
  "u_sco_tracker.compensation[22]$_DFFE_PP_",
  "u_sco_tracker.compensation[23]$_DFFE_PP_",
  "u_sco_tracker.compensation[24]$_DFFE_PP_",
  "u_sco_tracker.compensation[25]$_DFFE_PP_",
  "u_sco_tracker.compensation[26]$_DFFE_PP_",
  "u_sco_tracker.compensation[27]$_DFFE_PP_",
  "u_sco_tracker.compensation[28]$_DFFE_PP_",
  "u_sco_tracker.compensation[29]$_DFFE_PP_",
  "u_sco_tracker.compensation[2]$_DFFE_PP_",
  "u_sco_tracker.compensation[30]$_DFFE_PP_",
  "u_sco_tracker.compensation[31]$_DFFE_PP_",
  "u_sco_tracker.compensation[32]$_DFFE_PP_",
  "u_sco_tracker.compensation[33]$_DFFE_PP_",
  "u_sco_tracker.compensation[34]$_DFFE_PP_",
  "u_sco_tracker.compensation[35]$_DFFE_PP_",
  "u_sco_tracker.compensation[36]$_DFFE_PP_",
  "u_sco_tracker.compensation[37]$_DFFE_PP_",
  "u_sco_tracker.compensation[38]$_DFFE_PP_",
  "u_sco_tracker.compensation[39]$_DFFE_PP_",
  "u_sco_tracker.compensation[3]$_DFFE_PP_",
  "u_sco_tracker.compensation[4]$_DFFE_PP_",
  "u_sco_tracker.compensation[5]$_DFFE_PP_",
  "u_sco_tracker.compensation[6]$_DFFE_PP_",
  "u_sco_tracker.compensation[7]$_DFFE_PP_",
  "u_sco_tracker.compensation[8]$_DFFE_PP_",
  "u_sco_tracker.compensation[9]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[0]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[10]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[11]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[12]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[13]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[14]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[15]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[16]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[17]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[18]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[19]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[1]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[20]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[21]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[22]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[23]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[24]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[25]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[26]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[27]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[28]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[29]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[2]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[30]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[31]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[32]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[33]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[34]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[35]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[36]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[37]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[38]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[39]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[3]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[40]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[4]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[5]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[6]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[7]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[8]$_DFFE_PP_",
  "u_sco_tracker.compensation_sum[9]$_DFFE_PP_",
  "u_sco_tracker.correction[0]$_DFFE_PP_",
  "u_sco_tracker.correction[10]$_DFFE_PP_",
  "u_sco_tracker.correction[11]$_DFFE_PP_",
  "u_sco_tracker.correction[12]$_DFFE_PP_",
  "u_sco_tracker.correction[13]$_DFFE_PP_",
  "u_sco_tracker.correction[14]$_DFFE_PP_",
  "u_sco_tracker.correction[15]$_DFFE_PP_",
  "u_sco_tracker.correction[16]$_DFFE_PP_",
  "u_sco_tracker.correction[17]$_DFFE_PP_",
  "u_sco_tracker.correction[18]$_DFFE_PP_",
  "u_sco_tracker.correction[19]$_DFFE_PP_",
  "u_sco_tracker.correction[1]$_DFFE_PP_",
  "u_sco_tracker.correction[20]$_DFFE_PP_",
  "u_sco_tracker.correction[21]$_DFFE_PP_",
  "u_sco_tracker.correction[22]$_DFFE_PP_",
  "u_sco_tracker.correction[23]$_DFFE_PP_",
  "u_sco_tracker.correction[24]$_DFFE_PP_",
  "u_sco_tracker.correction[25]$_DFFE_PP_",
  "u_sco_tracker.correction[26]$_DFFE_PP_",
  "u_sco_tracker.correction[27]$_DFFE_PP_",
  "u_sco_tracker.correction[28]$_DFFE_PP_",
  "u_sco_tracker.correction[29]$_DFFE_PP_",
  "u_sco_tracker.correction[2]$_DFFE_PP_",
  "u_sco_tracker.correction[30]$_DFFE_PP_",
  "u_sco_tracker.correction[31]$_DFFE_PP_",
  "u_sco_tracker.correction[32]$_DFFE_PP_",
  "u_sco_tracker.correction[33]$_DFFE_PP_",
  "u_sco_tracker.correction[3]$_DFFE_PP_",
  "u_sco_tracker.correction[4]$_DFFE_PP_",
  "u_sco_tracker.correction[5]$_DFFE_PP_",
  "u_sco_tracker.correction[6]$_DFFE_PP_",
  "u_sco_tracker.correction[7]$_DFFE_PP_",
  "u_sco_tracker.correction[8]$_DFFE_PP_",
  "u_sco_tracker.correction[9]$_DFFE_PP_",
  "u_sco_tracker.divide_step[0]$_DFFE_PP_",
  "u_sco_tracker.divide_step[1]$_DFFE_PP_",
  "u_sco_tracker.divide_step[2]$_DFFE_PP_",
  "u_sco_tracker.divide_step[3]$_DFFE_PP_",
  "u_sco_tracker.divide_step[4]$_DFFE_PP_",
  "u_sco_tracker.divide_step[5]$_DFFE_PP_",
  "u_sco_tracker.dividing$_DFFE_PP_",
  "u_sco_tracker.elapsed[0]$_DFFE_PP_",
  "u_sco_tracker.elapsed[10]$_DFFE_PP_",
  "u_sco_tracker.elapsed[11]$_DFFE_PP_",
  "u_sco_tracker.elapsed[12]$_DFFE_PP_",
  "u_sco_tracker.elapsed[13]$_DFFE_PP_",
  "u_sco_tracker.elapsed[14]$_DFFE_PP_",
  "u_sco_tracker.elapsed[15]$_DFFE_PP_",
  "u_sco_tracker.elapsed[16]$_DFFE_PP_",
  "u_sco_tracker.elapsed[17]$_DFFE_PP_",
  "u_sco_tracker.elapsed[18]$_DFFE_PP_",
  "u_sco_tracker.elapsed[19]$_DFFE_PP_",
  "u_sco_tracker.elapsed[1]$_DFFE_PP_",
  "u_sco_tracker.elapsed[20]$_DFFE_PP_",
  "u_sco_tracker.elapsed[21]$_DFFE_PP_",
  "u_sco_tracker.elapsed[22]$_DFFE_PP_",
  "u_sco_tracker.elapsed[23]$_DFFE_PP_",
  "u_sco_tracker.elapsed[2]$_DFFE_PP_",
  "u_sco_tracker.elapsed[3]$_DFFE_PP_",
  "u_sco_tracker.elapsed[4]$_DFFE_PP_",
  "u_sco_tracker.elapsed[5]$_DFFE_PP_",
  "u_sco_tracker.elapsed[6]$_DFFE_PP_",
  "u_sco_tracker.elapsed[7]$_DFFE_PP_",
  "u_sco_tracker.elapsed[8]$_DFFE_PP_",
  "u_sco_tracker.elapsed[9]$_DFFE_PP_",
  "u_sco_tracker.elapsed_zero$_DFFE_PP_",
  "u_sco_tracker.limiting$_DFFE_PP_",
  "u_sco_tracker.normalized$_DFFE_PP_",
  "u_sco_tracker.remainder[0]$_DFFE_PP_",
  "u_sco_tracker.remainder[10]$_DFFE_PP_",
  "u_sco_tracker.remainder[11]$_DFFE_PP_",
  "u_sco_tracker.remainder[12]$_DFFE_PP_",
  "u_sco_tracker.remainder[13]$_DFFE_PP_",
  "u_sco_tracker.remainder[14]$_DFFE_PP_",
  "u_sco_tracker.remainder[15]$_DFFE_PP_",
  "u_sco_tracker.remainder[16]$_DFFE_PP_",
  "u_sco_tracker.remainder[17]$_DFFE_PP_",
  "u_sco_tracker.remainder[18]$_DFFE_PP_",
  "u_sco_tracker.remainder[19]$_DFFE_PP_",
  "u_sco_tracker.remainder[1]$_DFFE_PP_",
  "u_sco_tracker.remainder[20]$_DFFE_PP_",
  "u_sco_tracker.remainder[21]$_DFFE_PP_",
  "u_sco_tracker.remainder[22]$_DFFE_PP_",
  "u_sco_tracker.remainder[23]$_DFFE_PP_",
  "u_sco_tracker.remainder[2]$_DFFE_PP_",
  "u_sco_tracker.remainder[3]$_DFFE_PP_",
  "u_sco_tracker.remainder[4]$_DFFE_PP_",
  "u_sco_tracker.remainder[5]$_DFFE_PP_",
  "u_sco_tracker.remainder[6]$_DFFE_PP_",
  "u_sco_tracker.remainder[7]$_DFFE_PP_",
  "u_sco_tracker.remainder[8]$_DFFE_PP_",
  "u_sco_tracker.remainder[9]$_DFFE_PP_",
  "u_sco_tracker.saturating$_DFFE_PP_",
  "u_sco_tracker.step[0]$_DFFE_PP_",
  "u_sco_tracker.step[1]$_DFFE_PP_",
  "u_sco_tracker.step[2]$_DFFE_PP_",
  "u_sco_tracker.step[3]$_DFFE_PP_",
]
