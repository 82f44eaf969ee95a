# =============================================================================
# tropea_so_eco.removed.toml : ECO cells excepted from [frozen], generated
# =============================================================================

# Written by make eco-removed from build/tropea_so_eco/patch.txt: the new
# register, which joins the clock tree, and every removed cell.
[frozen]
except = [
  "u_commit/mode_independent_q$_SDFFE_PN0P_",
  "u_commit/_09113_",
  "u_commit/_09112_",
  "u_commit/_09111_",
  "u_commit/_09110_",
  "u_commit/_09105_",
  "u_commit/_09104_",
  "u_commit/_09127_",
  "u_commit/_09126_",
  "u_commit/_09125_",
  "u_commit/_09124_",
  "u_commit/_09123_",
  "u_commit/_09138_",
  "u_commit/_09137_",
  "u_commit/_09136_",
  "u_commit/_09135_",
  "u_commit/_09128_",
  "u_commit/_09152_",
  "u_commit/_09151_",
  "u_commit/_09150_",
  "u_commit/_09149_",
  "u_commit/_09148_",
  "u_commit/_09147_",
  "u_commit/_09146_",
  "u_commit/_09145_",
  "u_commit/_09143_",
  "u_commit/_09142_",
  "u_commit/_09141_",
  "u_commit/_09140_",
  "u_commit/_09162_",
  "u_commit/_09161_",
  "u_commit/_09160_",
  "u_commit/_09159_",
  "u_commit/_09158_",
  "u_commit/_09157_",
  "u_commit/_09156_",
  "u_commit/place29844",
  "u_commit/_09155_",
  "u_commit/_09154_",
  "u_commit/_09153_",
  "u_commit/_09178_",
  "u_commit/_09177_",
  "u_commit/_09176_",
  "u_commit/_09175_",
  "u_commit/_09174_",
  "u_commit/_09173_",
  "u_commit/_09170_",
  "u_commit/_09169_",
  "u_commit/_09168_",
  "u_commit/place28956",
  "u_commit/_09166_",
  "u_commit/_09165_",
  "u_commit/_09164_",
  "u_commit/_09163_",
  "u_commit/_09188_",
  "u_commit/_09187_",
  "u_commit/_09186_",
  "u_commit/_09185_",
  "u_commit/_11322_",
  "u_commit/_11321_",
  "u_commit/_11320_",
  "u_commit/_09041_",
  "u_commit/_09040_",
  "u_commit/_09039_",
  "u_commit/_09044_",
  "u_commit/_09043_",
  "u_commit/_09042_",
  "u_commit/_09063_",
  "u_commit/_09062_",
  "u_commit/_09061_",
  "u_commit/_09060_",
  "u_commit/_09058_",
  "u_commit/_09056_",
  "u_commit/_09080_",
  "u_commit/_09079_",
  "u_commit/_09078_",
  "u_commit/_09077_",
  "u_commit/_09072_",
  "u_commit/_09067_",
  "u_commit/_09066_",
  "u_commit/_09093_",
  "u_commit/_09092_",
  "u_commit/place26233",
  "u_commit/_09091_",
  "u_commit/_09090_",
  "u_commit/_09089_",
  "u_commit/_09088_",
  "u_commit/_09087_",
  "u_commit/_09086_",
  "u_commit/place26230",
  "u_commit/_09084_",
  "u_commit/_09083_",
  "u_commit/_09081_",
  "u_commit/_09103_",
  "u_commit/_09102_",
  "u_commit/_09101_",
  "u_commit/_09100_",
  "u_commit/_09099_",
  "u_commit/place28960",
  "u_commit/_10670_",
  "u_commit/_10669_",
  "u_commit/_10668_",
  "u_commit/_10667_",
  "u_commit/_10680_",
  "u_commit/_10679_",
  "u_commit/_10678_",
  "u_commit/_10677_",
  "u_commit/_10676_",
  "u_commit/_10675_",
  "u_commit/_10674_",
  "u_commit/_10673_",
  "u_commit/_10672_",
  "u_commit/_10671_",
  "u_commit/_10690_",
  "u_commit/_10689_",
  "u_commit/_10688_",
  "u_commit/_10687_",
  "u_commit/_10686_",
  "u_commit/_10684_",
  "u_commit/_10683_",
  "u_commit/_10698_",
  "u_commit/_10697_",
  "u_commit/_10696_",
  "u_commit/_10695_",
  "u_commit/_10694_",
  "u_commit/_10693_",
  "u_commit/_10692_",
  "u_commit/_10691_",
  "u_commit/_10709_",
  "u_commit/_10708_",
  "u_commit/_10707_",
  "u_commit/_10706_",
  "u_commit/_10705_",
  "u_commit/_10704_",
  "u_commit/_10703_",
  "u_commit/_10721_",
  "u_commit/_10720_",
  "u_commit/_10719_",
  "u_commit/_10718_",
  "u_commit/_10711_",
  "u_commit/_10710_",
  "u_commit/_10731_",
  "u_commit/_10730_",
  "u_commit/_10729_",
  "u_commit/_10728_",
  "u_commit/_10723_",
  "u_commit/_11372_",
  "u_commit/_11371_",
  "u_commit/_11370_",
  "u_commit/_11369_",
  "u_commit/_11368_",
  "u_commit/_10586_",
  "u_commit/_10585_",
  "u_commit/_10584_",
  "u_commit/_10583_",
  "u_commit/_10591_",
  "u_commit/_10590_",
  "u_commit/_10589_",
  "u_commit/_10595_",
  "u_commit/_10594_",
  "u_commit/_10588_",
  "u_commit/_10597_",
  "u_commit/_10596_",
  "u_commit/_10593_",
  "u_commit/place24608",
  "u_commit/place24573",
  "u_commit/place24574",
  "u_commit/_10606_",
  "u_commit/_10605_",
  "u_commit/_10604_",
  "u_commit/_10603_",
  "u_commit/_10602_",
  "u_commit/_10601_",
  "u_commit/_10600_",
  "u_commit/_10620_",
  "u_commit/_10619_",
  "u_commit/_10618_",
  "u_commit/_10617_",
  "u_commit/_10616_",
  "u_commit/_10615_",
  "u_commit/_10614_",
  "u_commit/_10613_",
  "u_commit/_10612_",
  "u_commit/_10611_",
  "u_commit/_10608_",
  "u_commit/_10607_",
  "u_commit/_10639_",
  "u_commit/_10638_",
  "u_commit/_10637_",
  "u_commit/_10636_",
  "u_commit/_10635_",
  "u_commit/_10634_",
  "u_commit/_10631_",
  "u_commit/_10630_",
  "u_commit/_10629_",
  "u_commit/_10628_",
  "u_commit/_10627_",
  "u_commit/place30855",
  "u_commit/place26223",
  "u_commit/_10626_",
  "u_commit/_10625_",
  "u_commit/_10624_",
  "u_commit/_10623_",
  "u_commit/_10622_",
  "u_commit/_10610_",
  "u_commit/place29819",
  "u_commit/place29820",
  "u_commit/_10658_",
  "u_commit/_10657_",
  "u_commit/_10656_",
  "u_commit/_10655_",
  "u_commit/_10654_",
  "u_commit/_10653_",
  "u_commit/_10652_",
  "u_commit/_10651_",
  "u_commit/_10650_",
  "u_commit/_10649_",
  "u_commit/_10648_",
  "u_commit/_10647_",
  "u_commit/_10646_",
  "u_commit/_10641_",
  "u_commit/_10640_",
  "u_commit/_08424_",
  "u_commit/_08423_",
  "u_commit/_08422_",
  "u_commit/_08421_",
  "u_commit/_08420_",
  "u_commit/_08419_",
  "u_commit/_08418_",
  "u_commit/_08417_",
  "u_commit/_08414_",
  "u_commit/_08413_",
  "u_commit/_08412_",
  "u_commit/_08436_",
  "u_commit/_08435_",
  "u_commit/_08434_",
  "u_commit/_08433_",
  "u_commit/_08430_",
  "u_commit/_08429_",
  "u_commit/_08428_",
  "u_commit/_08426_",
  "u_commit/_08446_",
  "u_commit/_08445_",
  "u_commit/_08444_",
  "u_commit/_08456_",
  "u_commit/_08455_",
  "u_commit/_08454_",
  "u_commit/_08453_",
  "u_commit/_08452_",
  "u_commit/_08450_",
  "u_commit/_08449_",
  "u_commit/_08448_",
  "u_commit/_08447_",
  "u_commit/_08470_",
  "u_commit/_08469_",
  "u_commit/_08468_",
  "u_commit/_08467_",
  "u_commit/_08466_",
  "u_commit/_08464_",
  "u_commit/_08463_",
  "u_commit/_08462_",
  "u_commit/_08461_",
  "u_commit/_08460_",
  "u_commit/_08488_",
  "u_commit/_08487_",
  "u_commit/_08486_",
  "u_commit/_08485_",
  "u_commit/_08484_",
  "u_commit/_08483_",
  "u_commit/_08482_",
  "u_commit/_08481_",
  "u_commit/_08479_",
  "u_commit/_08478_",
  "u_commit/_08475_",
  "u_commit/_08474_",
  "u_commit/_08471_",
  "u_commit/_08498_",
  "u_commit/_08497_",
  "u_commit/_08496_",
  "u_commit/_08495_",
  "u_commit/_08494_",
  "u_commit/_08493_",
  "u_commit/_08492_",
  "u_commit/_08490_",
  "u_commit/_08491_",
  "u_commit/_11513_",
  "u_commit/_11512_",
  "u_commit/_11511_",
  "u_commit/place29856",
  "u_commit/_08304_",
  "u_commit/_08303_",
  "u_commit/_08302_",
  "u_commit/_08301_",
  "u_commit/_08308_",
  "u_commit/_08307_",
  "u_commit/_08306_",
  "u_commit/_08312_",
  "u_commit/_08311_",
  "u_commit/_08309_",
  "u_commit/place24625",
  "u_commit/_08305_",
  "u_commit/_08316_",
  "u_commit/_08314_",
  "u_commit/_08319_",
  "u_commit/_08318_",
  "u_commit/_08317_",
  "u_commit/_08313_",
  "u_commit/place24622",
  "u_commit/place29855",
  "u_commit/_08331_",
  "u_commit/_08330_",
  "u_commit/_08329_",
  "u_commit/_08328_",
  "u_commit/_08327_",
  "u_commit/_08326_",
  "u_commit/place28970",
  "u_commit/_08324_",
  "u_commit/_08368_",
  "u_commit/_08367_",
  "u_commit/_08366_",
  "u_commit/_08364_",
  "u_commit/_08363_",
  "u_commit/_08362_",
  "u_commit/_08361_",
  "u_commit/_08360_",
  "u_commit/place28969",
  "u_commit/_08359_",
  "u_commit/_08357_",
  "u_commit/_08342_",
  "u_commit/_08339_",
  "u_commit/_08332_",
  "u_commit/_08398_",
  "u_commit/_08397_",
  "u_commit/_08396_",
  "u_commit/_08395_",
  "u_commit/_08394_",
  "u_commit/_08380_",
  "u_commit/_08378_",
  "u_commit/_08376_",
  "u_commit/_08375_",
  "u_commit/_08374_",
  "u_commit/_08373_",
  "u_commit/_08372_",
  "u_commit/_08411_",
  "u_commit/_08410_",
  "u_commit/_08409_",
  "u_commit/_08408_",
  "u_commit/_08407_",
  "u_commit/_08406_",
  "u_commit/_08405_",
  "u_commit/_08403_",
  "u_commit/_08402_",
  "u_commit/_08401_",
  "u_commit/_08400_",
  "u_commit/_08399_",
  "u_commit/place26237",
  "u_commit/_08786_",
  "u_commit/_08785_",
  "u_commit/_08784_",
  "u_commit/_08783_",
  "u_commit/_08782_",
  "u_commit/_08781_",
  "u_commit/_08779_",
  "u_commit/_08778_",
  "u_commit/_08776_",
  "u_commit/_08796_",
  "u_commit/_08795_",
  "u_commit/_08794_",
  "u_commit/_08793_",
  "u_commit/_08792_",
  "u_commit/_08790_",
  "u_commit/_08788_",
  "u_commit/place31794",
  "u_commit/_08808_",
  "u_commit/_08807_",
  "u_commit/_08806_",
  "u_commit/_08805_",
  "u_commit/_08804_",
  "u_commit/_08802_",
  "u_commit/_08801_",
  "u_commit/_08800_",
  "u_commit/_08799_",
  "u_commit/_08817_",
  "u_commit/_08816_",
  "u_commit/_08815_",
  "u_commit/_08814_",
  "u_commit/_08813_",
  "u_commit/_08810_",
  "u_commit/_08809_",
  "u_commit/_08832_",
  "u_commit/_08831_",
  "u_commit/_08830_",
  "u_commit/_08829_",
  "u_commit/_08828_",
  "u_commit/_08827_",
  "u_commit/place27198",
  "u_commit/_08826_",
  "u_commit/_08825_",
  "u_commit/_08824_",
  "u_commit/_08823_",
  "u_commit/_08822_",
  "u_commit/_08820_",
  "u_commit/_08850_",
  "u_commit/_08849_",
  "u_commit/place29835",
  "u_commit/_08845_",
  "u_commit/_08844_",
  "u_commit/_08859_",
  "u_commit/_08858_",
  "u_commit/_08857_",
  "u_commit/_08856_",
  "u_commit/_08855_",
  "u_commit/_08854_",
  "u_commit/_08853_",
  "u_commit/_08852_",
  "u_commit/_11419_",
  "u_commit/_11418_",
  "u_commit/_11417_",
  "u_commit/_11416_",
  "u_commit/_11415_",
  "u_commit/_11414_",
  "u_commit/_08703_",
  "u_commit/_08702_",
  "u_commit/_08705_",
  "u_commit/_08704_",
  "u_commit/_08708_",
  "u_commit/_08707_",
  "u_commit/_08706_",
  "u_commit/_08738_",
  "u_commit/_08737_",
  "u_commit/_08736_",
  "u_commit/_08733_",
  "u_commit/_08732_",
  "u_commit/_08711_",
  "u_commit/_08747_",
  "u_commit/_08746_",
  "u_commit/_08745_",
  "u_commit/_08744_",
  "u_commit/_08743_",
  "u_commit/_08742_",
  "u_commit/_08741_",
  "u_commit/_08740_",
  "u_commit/place29840",
  "u_commit/place29841",
  "u_commit/_08760_",
  "u_commit/_08759_",
  "u_commit/_08757_",
  "u_commit/_08756_",
  "u_commit/_08755_",
  "u_commit/_08752_",
  "u_commit/_08751_",
  "u_commit/place29842",
  "u_commit/_08750_",
  "u_commit/_08775_",
  "u_commit/_08774_",
  "u_commit/_08773_",
  "u_commit/_08772_",
  "u_commit/_08771_",
  "u_commit/_08770_",
  "u_commit/_08769_",
  "u_commit/_08768_",
  "u_commit/_08767_",
  "u_commit/_08765_",
  "u_commit/_08764_",
  "u_commit/_08762_",
  "u_commit/_11049_",
  "u_commit/_11048_",
  "u_commit/_11047_",
  "u_commit/_11046_",
  "u_commit/_11045_",
  "u_commit/_11044_",
  "u_commit/_11043_",
  "u_commit/_11042_",
  "u_commit/_11041_",
  "u_commit/_11038_",
  "u_commit/_11037_",
  "u_commit/_11036_",
  "u_commit/_11035_",
  "u_commit/_11034_",
  "u_commit/_11033_",
  "u_commit/_11032_",
  "u_commit/_11031_",
  "u_commit/_11030_",
  "u_commit/_11029_",
  "u_commit/_11028_",
  "u_commit/_11027_",
  "u_commit/_11026_",
  "u_commit/_11025_",
  "u_commit/_11024_",
  "u_commit/_11023_",
  "u_commit/_11022_",
  "u_commit/_11021_",
  "u_commit/_11020_",
  "u_commit/_11019_",
  "u_commit/_11018_",
  "u_commit/_11004_",
  "u_commit/_11002_",
  "u_commit/_10330_",
  "u_commit/_10329_",
  "u_commit/_10327_",
  "u_commit/_10326_",
  "u_commit/_10325_",
  "u_commit/_10324_",
  "u_commit/_10323_",
  "u_commit/_10322_",
  "u_commit/_10321_",
  "u_commit/_10320_",
  "u_commit/_10319_",
  "u_commit/_10318_",
  "u_commit/_10317_",
  "u_commit/_10316_",
  "u_commit/_10315_",
  "u_commit/_10314_",
  "u_commit/_10313_",
  "u_commit/_10312_",
  "u_commit/_10307_",
  "u_commit/_10306_",
  "u_commit/_10305_",
  "u_commit/_10304_",
  "u_commit/_10303_",
  "u_commit/_10302_",
  "u_commit/_10301_",
  "u_commit/_10300_",
  "u_commit/_10299_",
  "u_commit/_10298_",
  "u_commit/_10297_",
  "u_commit/_10296_",
  "u_commit/_10292_",
  "u_commit/_10278_",
  "u_commit/_10277_",
  "u_commit/_10276_",
  "u_commit/_10275_",
  "u_commit/_10274_",
  "u_commit/_10273_",
  "u_commit/_10272_",
  "u_commit/_10271_",
  "u_commit/_10270_",
  "u_commit/_10269_",
  "u_commit/_10268_",
  "u_commit/_10267_",
  "u_commit/_10266_",
  "u_commit/_10265_",
  "u_commit/_10264_",
  "u_commit/_10263_",
  "u_commit/_10262_",
  "u_commit/_10261_",
  "u_commit/_10260_",
  "u_commit/_10259_",
  "u_commit/_10258_",
  "u_commit/_10257_",
  "u_commit/_10256_",
  "u_commit/place24611",
  "u_commit/_10384_",
  "u_commit/_10383_",
  "u_commit/_10382_",
  "u_commit/_10381_",
  "u_commit/_10380_",
  "u_commit/_10379_",
  "u_commit/_10378_",
  "u_commit/_10377_",
  "u_commit/_10375_",
  "u_commit/_10374_",
  "u_commit/_10373_",
  "u_commit/_10372_",
  "u_commit/_10371_",
  "u_commit/_10370_",
  "u_commit/_10369_",
  "u_commit/_10368_",
  "u_commit/_10291_",
  "u_commit/_10290_",
  "u_commit/_10289_",
  "u_commit/_10288_",
  "u_commit/_10287_",
  "u_commit/_10286_",
  "u_commit/_10285_",
  "u_commit/_10284_",
  "u_commit/_10283_",
  "u_commit/_10282_",
  "u_commit/_10280_",
  "u_commit/_10279_",
  "u_commit/_10366_",
  "u_commit/_10255_",
  "u_commit/_10254_",
  "u_commit/place34512",
  "u_commit/_10253_",
  "u_commit/_10252_",
  "u_commit/_10251_",
  "u_commit/_10250_",
  "u_commit/_10249_",
  "u_commit/_10248_",
  "u_commit/_10247_",
  "u_commit/_10246_",
  "u_commit/_10245_",
  "u_commit/_10244_",
  "u_commit/_10243_",
  "u_commit/_10242_",
  "u_commit/_10241_",
  "u_commit/_10240_",
  "u_commit/_10295_",
  "u_commit/_10294_",
  "u_commit/_10293_",
  "u_commit/_10365_",
  "u_commit/_10364_",
  "u_commit/_10363_",
  "u_commit/_10362_",
  "u_commit/_10361_",
  "u_commit/_10360_",
  "u_commit/_10359_",
  "u_commit/_10358_",
  "u_commit/_10357_",
  "u_commit/_10356_",
  "u_commit/_10355_",
  "u_commit/_10354_",
  "u_commit/_10353_",
  "u_commit/_10352_",
  "u_commit/_10311_",
  "u_commit/_10351_",
  "u_commit/place24576",
  "u_commit/_10350_",
  "u_commit/_10349_",
  "u_commit/_10348_",
  "u_commit/_10347_",
  "u_commit/_10346_",
  "u_commit/_10310_",
  "u_commit/_10309_",
  "u_commit/_10345_",
  "u_commit/_10344_",
  "u_commit/_10343_",
  "u_commit/_10342_",
  "u_commit/_10341_",
  "u_commit/_10340_",
  "u_commit/_10339_",
  "u_commit/_10338_",
  "u_commit/_10337_",
  "u_commit/_10336_",
  "u_commit/_10335_",
  "u_commit/_10334_",
  "u_commit/_10333_",
  "u_commit/_10332_",
  "u_commit/_10331_",
  "u_commit/_11143_",
  "u_commit/_11142_",
  "u_commit/_11141_",
  "u_commit/_11140_",
  "u_commit/_11106_",
  "u_commit/_11105_",
  "u_commit/_11101_",
  "u_commit/_11100_",
  "u_commit/_11099_",
  "u_commit/_11098_",
  "u_commit/_11095_",
  "u_commit/_11094_",
  "u_commit/_11093_",
  "u_commit/_11092_",
  "u_commit/_11090_",
  "u_commit/_11089_",
  "u_commit/_11088_",
  "u_commit/_11087_",
  "u_commit/_11086_",
  "u_commit/_11085_",
  "u_commit/_11084_",
  "u_commit/_11083_",
  "u_commit/_11082_",
  "u_commit/_11081_",
  "u_commit/_11080_",
  "u_commit/_11079_",
  "u_commit/_11078_",
  "u_commit/_11077_",
  "u_commit/_11076_",
  "u_commit/_11075_",
  "u_commit/_11074_",
  "u_commit/_11073_",
  "u_commit/_11072_",
  "u_commit/_11071_",
  "u_commit/_11070_",
  "u_commit/_11069_",
  "u_commit/_11066_",
  "u_commit/_11065_",
  "u_commit/_11064_",
  "u_commit/_11063_",
  "u_commit/_11062_",
  "u_commit/_11061_",
  "u_commit/_11060_",
  "u_commit/_11059_",
  "u_commit/_11058_",
  "u_commit/_11057_",
  "u_commit/_11056_",
  "u_commit/_11055_",
  "u_commit/_11054_",
  "u_commit/_11053_",
  "u_commit/_11052_",
  "u_commit/_11051_",
  "u_commit/_11050_",
  "u_commit/place27194",
  "u_commit/_10923_",
  "u_commit/_10922_",
  "u_commit/_10921_",
  "u_commit/place24571",
  "u_commit/_10919_",
  "u_commit/_10918_",
  "u_commit/_10917_",
  "u_commit/_10916_",
  "u_commit/_10915_",
  "u_commit/_10914_",
  "u_commit/_10913_",
  "u_commit/_10912_",
  "u_commit/_10911_",
  "u_commit/_10910_",
  "u_commit/_10906_",
  "u_commit/_10903_",
  "u_commit/_10902_",
  "u_commit/_10901_",
  "u_commit/place26222",
  "u_commit/_10868_",
  "u_commit/_10900_",
  "u_commit/_10899_",
  "u_commit/_10898_",
  "u_commit/_10897_",
  "u_commit/_10896_",
  "u_commit/_10895_",
  "u_commit/_10894_",
  "u_commit/_10893_",
  "u_commit/_10892_",
  "u_commit/_10891_",
  "u_commit/_10890_",
  "u_commit/_10889_",
  "u_commit/_10887_",
  "u_commit/_10885_",
  "u_commit/_10884_",
  "u_commit/_10883_",
  "u_commit/_10881_",
  "u_commit/_10880_",
  "u_commit/_10879_",
  "u_commit/_10878_",
  "u_commit/_10877_",
  "u_commit/_10869_",
  "u_commit/place24572",
  "u_commit/_10866_",
  "u_commit/_10865_",
  "u_commit/_10864_",
  "u_commit/_10863_",
  "u_commit/_10861_",
  "u_commit/_10860_",
  "u_commit/_10859_",
  "u_commit/_10858_",
  "u_commit/_10857_",
  "u_commit/_10856_",
  "u_commit/_10855_",
  "u_commit/_10854_",
  "u_commit/_10853_",
  "u_commit/_10852_",
  "u_commit/place32641",
  "u_commit/_10851_",
  "u_commit/_10850_",
  "u_commit/_10849_",
  "u_commit/_10840_",
  "u_commit/_10839_",
  "u_commit/_10838_",
  "u_commit/_10836_",
  "u_commit/_10973_",
  "u_commit/_10972_",
  "u_commit/_10971_",
  "u_commit/_10867_",
  "u_commit/place26227",
  "u_commit/_10970_",
  "u_commit/_10969_",
  "u_commit/_10968_",
  "u_commit/_10967_",
  "u_commit/_10886_",
  "u_commit/_10904_",
  "u_commit/_10966_",
  "u_commit/_10965_",
  "u_commit/_10964_",
  "u_commit/_10963_",
  "u_commit/_10962_",
  "u_commit/_10907_",
  "u_commit/_10961_",
  "u_commit/_10960_",
  "u_commit/_10959_",
  "u_commit/_10888_",
  "u_commit/_10958_",
  "u_commit/_10909_",
  "u_commit/_10957_",
  "u_commit/_10908_",
  "u_commit/_10956_",
  "u_commit/_10905_",
  "u_commit/_10955_",
  "u_commit/_10954_",
  "u_commit/_10953_",
  "u_commit/_10952_",
  "u_commit/_10951_",
  "u_commit/_10950_",
  "u_commit/_10949_",
  "u_commit/_10948_",
  "u_commit/_10947_",
  "u_commit/_10946_",
  "u_commit/_10945_",
  "u_commit/_10944_",
  "u_commit/_10943_",
  "u_commit/_10942_",
  "u_commit/_10941_",
  "u_commit/_10920_",
  "u_commit/_10940_",
  "u_commit/_10939_",
  "u_commit/_10938_",
  "u_commit/_10937_",
  "u_commit/_10936_",
  "u_commit/_10935_",
  "u_commit/_10934_",
  "u_commit/_10933_",
  "u_commit/_10932_",
  "u_commit/_10931_",
  "u_commit/_10930_",
  "u_commit/_10929_",
  "u_commit/_10928_",
  "u_commit/_10927_",
  "u_commit/_10926_",
  "u_commit/_10882_",
  "u_commit/_10925_",
  "u_commit/_10835_",
  "u_commit/_10834_",
  "u_commit/_10833_",
  "u_commit/_10832_",
  "u_commit/_10831_",
  "u_commit/_10830_",
  "u_commit/_10829_",
  "u_commit/_10828_",
  "u_commit/_10827_",
  "u_commit/_10826_",
  "u_commit/_10825_",
  "u_commit/_10824_",
  "u_commit/place26224",
  "u_commit/_10823_",
  "u_commit/_10822_",
  "u_commit/_10819_",
  "u_commit/_10818_",
  "u_commit/_10817_",
  "u_commit/_10816_",
  "u_commit/_10815_",
  "u_commit/_10814_",
  "u_commit/_10813_",
  "u_commit/_10812_",
  "u_commit/_10811_",
  "u_commit/_10809_",
  "u_commit/_10808_",
  "u_commit/place29845",
  "u_commit/_11228_",
  "u_commit/_11227_",
  "u_commit/_11226_",
  "u_commit/_11225_",
  "u_commit/_11224_",
  "u_commit/_11223_",
  "u_commit/_11222_",
  "u_commit/_11221_",
  "u_commit/_11207_",
  "u_commit/_11206_",
  "u_commit/_11205_",
  "u_commit/_11204_",
  "u_commit/_11203_",
  "u_commit/_11220_",
  "u_commit/_11219_",
  "u_commit/_11218_",
  "u_commit/_11217_",
  "u_commit/_11216_",
  "u_commit/_11215_",
  "u_commit/_11214_",
  "u_commit/_11213_",
  "u_commit/_11212_",
  "u_commit/_11211_",
  "u_commit/_11210_",
  "u_commit/_11209_",
  "u_commit/_11208_",
  "u_commit/place24620",
  "u_commit/_08341_",
  "u_commit/_11202_",
  "u_commit/_11168_",
  "u_commit/_11167_",
  "u_commit/_11166_",
  "u_commit/_11165_",
  "u_commit/_11164_",
  "u_commit/_11163_",
  "u_commit/_11162_",
  "u_commit/_11161_",
  "u_commit/_11160_",
  "u_commit/_11159_",
  "u_commit/_11158_",
  "u_commit/_11157_",
  "u_commit/_11156_",
  "u_commit/_11155_",
  "u_commit/_11154_",
  "u_commit/_11153_",
  "u_commit/_11152_",
  "u_commit/_11151_",
  "u_commit/_11150_",
  "u_commit/_11149_",
  "u_commit/_11148_",
  "u_commit/_11147_",
  "u_commit/_11146_",
  "u_commit/_11145_",
  "u_commit/_11144_",
  "u_commit/_10178_",
  "u_commit/_10177_",
  "u_commit/place26240",
  "u_commit/_10161_",
  "u_commit/_10160_",
  "u_commit/_10144_",
  "u_commit/_10143_",
  "u_commit/_10142_",
  "u_commit/_10141_",
  "u_commit/_10140_",
  "u_commit/_10139_",
  "u_commit/_10137_",
  "u_commit/_10136_",
  "u_commit/_10135_",
  "u_commit/_10134_",
  "u_commit/_10133_",
  "u_commit/_10132_",
  "u_commit/_10131_",
  "u_commit/_10130_",
  "u_commit/_10129_",
  "u_commit/_10128_",
  "u_commit/_10127_",
  "u_commit/_10126_",
  "u_commit/_10125_",
  "u_commit/_10124_",
  "u_commit/_10123_",
  "u_commit/_10122_",
  "u_commit/_10121_",
  "u_commit/_10120_",
  "u_commit/_10116_",
  "u_commit/_10115_",
  "u_commit/_10114_",
  "u_commit/_10113_",
  "u_commit/_10112_",
  "u_commit/_10111_",
  "u_commit/_10110_",
  "u_commit/_10109_",
  "u_commit/_10108_",
  "u_commit/_10107_",
  "u_commit/_10106_",
  "u_commit/_10105_",
  "u_commit/_10104_",
  "u_commit/_10103_",
  "u_commit/_10102_",
  "u_commit/_10101_",
  "u_commit/_10099_",
  "u_commit/_10098_",
  "u_commit/_10097_",
  "u_commit/_10096_",
  "u_commit/_10095_",
  "u_commit/_10094_",
  "u_commit/_10093_",
  "u_commit/_10092_",
  "u_commit/_10091_",
  "u_commit/_10090_",
  "u_commit/_10089_",
  "u_commit/_10088_",
  "u_commit/_10087_",
  "u_commit/_10086_",
  "u_commit/_10085_",
  "u_commit/_10084_",
  "u_commit/_10083_",
  "u_commit/_10082_",
  "u_commit/_10081_",
  "u_commit/_10080_",
  "u_commit/_10079_",
  "u_commit/_10077_",
  "u_commit/_10076_",
  "u_commit/place38836",
  "u_commit/_10074_",
  "u_commit/_10073_",
  "u_commit/_10072_",
  "u_commit/_10071_",
  "u_commit/_10070_",
  "u_commit/_10069_",
  "u_commit/_10068_",
  "u_commit/_10067_",
  "u_commit/_10066_",
  "u_commit/_10065_",
  "u_commit/_10064_",
  "u_commit/_10063_",
  "u_commit/_10062_",
  "u_commit/_10061_",
  "u_commit/_10060_",
  "u_commit/_10059_",
  "u_commit/_10239_",
  "u_commit/_10238_",
  "u_commit/_10237_",
  "u_commit/_10236_",
  "u_commit/_10235_",
  "u_commit/_10234_",
  "u_commit/_10233_",
  "u_commit/_10232_",
  "u_commit/_10231_",
  "u_commit/_10230_",
  "u_commit/_10229_",
  "u_commit/_10228_",
  "u_commit/_10227_",
  "u_commit/_10226_",
  "u_commit/_10138_",
  "u_commit/_10225_",
  "u_commit/_10224_",
  "u_commit/_10223_",
  "u_commit/_10222_",
  "u_commit/_10221_",
  "u_commit/_10220_",
  "u_commit/_10219_",
  "u_commit/_10218_",
  "u_commit/_10217_",
  "u_commit/_10216_",
  "u_commit/_10215_",
  "u_commit/_10214_",
  "u_commit/_10100_",
  "u_commit/_10213_",
  "u_commit/_10212_",
  "u_commit/_10211_",
  "u_commit/_10210_",
  "u_commit/_10209_",
  "u_commit/_10208_",
  "u_commit/_10207_",
  "u_commit/_10206_",
  "u_commit/_10205_",
  "u_commit/_10204_",
  "u_commit/_10203_",
  "u_commit/_10202_",
  "u_commit/_10201_",
  "u_commit/_10200_",
  "u_commit/_10199_",
  "u_commit/_10198_",
  "u_commit/_10197_",
  "u_commit/_10196_",
  "u_commit/_10195_",
  "u_commit/_10194_",
  "u_commit/_10193_",
  "u_commit/place29847",
  "u_commit/_10176_",
  "u_commit/_10175_",
  "u_commit/_10173_",
  "u_commit/_10172_",
  "u_commit/_10171_",
  "u_commit/_10170_",
  "u_commit/_10169_",
  "u_commit/_10168_",
  "u_commit/_10167_",
  "u_commit/_10165_",
  "u_commit/_10164_",
  "u_commit/_10162_",
  "u_commit/_08323_",
  "u_commit/_10191_",
  "u_commit/_10190_",
  "u_commit/_10189_",
  "u_commit/_10188_",
  "u_commit/_10187_",
  "u_commit/_10186_",
  "u_commit/_08480_",
  "u_commit/_08473_",
  "u_commit/_10184_",
  "u_commit/_10183_",
  "u_commit/_10182_",
  "u_commit/_10058_",
  "u_commit/_10181_",
  "u_commit/_10180_",
  "u_commit/_10057_",
  "u_commit/_10056_",
  "u_commit/_10159_",
  "u_commit/_10158_",
  "u_commit/_10157_",
  "u_commit/_10156_",
  "u_commit/_10155_",
  "u_commit/_10154_",
  "u_commit/_10153_",
  "u_commit/_10152_",
  "u_commit/_10151_",
  "u_commit/_10150_",
  "u_commit/_10149_",
  "u_commit/_10148_",
  "u_commit/_10147_",
  "u_commit/_10146_",
  "u_commit/_10145_",
  "u_commit/place24545",
  "u_commit/_10119_",
  "u_commit/_10118_",
  "u_commit/_10117_",
  "u_commit/_10179_",
  "u_commit/_11297_",
  "u_commit/_11296_",
  "u_commit/_11295_",
  "u_commit/_11294_",
  "u_commit/_11293_",
  "u_commit/_11292_",
  "u_commit/_11291_",
  "u_commit/_11290_",
  "u_commit/_11288_",
  "u_commit/_11287_",
  "u_commit/_11286_",
  "u_commit/_11285_",
  "u_commit/_11284_",
  "u_commit/_11283_",
  "u_commit/_11282_",
  "u_commit/_11281_",
  "u_commit/_11280_",
  "u_commit/_11279_",
  "u_commit/_11278_",
  "u_commit/_11277_",
  "u_commit/_11276_",
  "u_commit/_11275_",
  "u_commit/_11274_",
  "u_commit/_11273_",
  "u_commit/_11272_",
  "u_commit/_11271_",
  "u_commit/_11270_",
  "u_commit/_11269_",
  "u_commit/_11268_",
  "u_commit/_11267_",
  "u_commit/_11266_",
  "u_commit/_11265_",
  "u_commit/_11264_",
  "u_commit/_11263_",
  "u_commit/_11262_",
  "u_commit/_11261_",
  "u_commit/_11260_",
  "u_commit/_11259_",
  "u_commit/_11258_",
  "u_commit/_11257_",
  "u_commit/_11256_",
  "u_commit/_11255_",
  "u_commit/_11254_",
  "u_commit/_11253_",
  "u_commit/_11252_",
  "u_commit/_11251_",
  "u_commit/_11250_",
  "u_commit/place24610",
  "u_commit/_11249_",
  "u_commit/_11248_",
  "u_commit/_11247_",
  "u_commit/_11246_",
  "u_commit/_11245_",
  "u_commit/_11244_",
  "u_commit/_11243_",
  "u_commit/_11242_",
  "u_commit/_11241_",
  "u_commit/_11240_",
  "u_commit/_11239_",
  "u_commit/_11238_",
  "u_commit/_11237_",
  "u_commit/_11236_",
  "u_commit/_11235_",
  "u_commit/_11234_",
  "u_commit/_11233_",
  "u_commit/_11232_",
  "u_commit/_11231_",
  "u_commit/_11230_",
  "u_commit/_11229_",
  "u_commit/_09998_",
  "u_commit/_09997_",
  "u_commit/_09996_",
  "u_commit/_09995_",
  "u_commit/_09994_",
  "u_commit/_09993_",
  "u_commit/_09992_",
  "u_commit/_09991_",
  "u_commit/_09990_",
  "u_commit/_09989_",
  "u_commit/_09988_",
  "u_commit/_09987_",
  "u_commit/_09986_",
  "u_commit/_09985_",
  "u_commit/_09984_",
  "u_commit/_09974_",
  "u_commit/_09983_",
  "u_commit/_09975_",
  "u_commit/_09982_",
  "u_commit/_09981_",
  "u_commit/_09980_",
  "u_commit/place38851",
  "u_commit/_09979_",
  "u_commit/_09978_",
  "u_commit/_09977_",
  "u_commit/_09976_",
  "u_commit/_09973_",
  "u_commit/_09972_",
  "u_commit/_09971_",
  "u_commit/_09970_",
  "u_commit/_09969_",
  "u_commit/_09968_",
  "u_commit/_09967_",
  "u_commit/_09966_",
  "u_commit/_09965_",
  "u_commit/_09964_",
  "u_commit/_09945_",
  "u_commit/_09944_",
  "u_commit/_09943_",
  "u_commit/_09942_",
  "u_commit/_09941_",
  "u_commit/_09932_",
  "u_commit/_09931_",
  "u_commit/_09929_",
  "u_commit/_09927_",
  "u_commit/_09926_",
  "u_commit/_09925_",
  "u_commit/_09924_",
  "u_commit/_09923_",
  "u_commit/_09922_",
  "u_commit/_09921_",
  "u_commit/_09920_",
  "u_commit/_09919_",
  "u_commit/_09918_",
  "u_commit/_09917_",
  "u_commit/_09913_",
  "u_commit/_09912_",
  "u_commit/_09911_",
  "u_commit/_09910_",
  "u_commit/_09909_",
  "u_commit/_09908_",
  "u_commit/_09907_",
  "u_commit/_09906_",
  "u_commit/_09905_",
  "u_commit/_09904_",
  "u_commit/_09903_",
  "u_commit/_09902_",
  "u_commit/_09901_",
  "u_commit/_09900_",
  "u_commit/_09899_",
  "u_commit/_09898_",
  "u_commit/_09897_",
  "u_commit/_09895_",
  "u_commit/_09894_",
  "u_commit/_09893_",
  "u_commit/_09892_",
  "u_commit/_09891_",
  "u_commit/_09890_",
  "u_commit/_09889_",
  "u_commit/_09888_",
  "u_commit/_09887_",
  "u_commit/_09886_",
  "u_commit/_09885_",
  "u_commit/_09884_",
  "u_commit/_09883_",
  "u_commit/_09882_",
  "u_commit/_09881_",
  "u_commit/_09880_",
  "u_commit/_10053_",
  "u_commit/_10052_",
  "u_commit/_10051_",
  "u_commit/_10050_",
  "u_commit/_10049_",
  "u_commit/_10048_",
  "u_commit/_10047_",
  "u_commit/_10046_",
  "u_commit/_10045_",
  "u_commit/_10044_",
  "u_commit/_10043_",
  "u_commit/_10042_",
  "u_commit/_10041_",
  "u_commit/_10040_",
  "u_commit/_10039_",
  "u_commit/_10038_",
  "u_commit/_10036_",
  "u_commit/_10035_",
  "u_commit/_10034_",
  "u_commit/_10033_",
  "u_commit/_10032_",
  "u_commit/_10031_",
  "u_commit/_10030_",
  "u_commit/_10029_",
  "u_commit/_10028_",
  "u_commit/_10027_",
  "u_commit/_10026_",
  "u_commit/_10025_",
  "u_commit/_10024_",
  "u_commit/place34533",
  "u_commit/_10023_",
  "u_commit/place38847",
  "u_commit/place38829",
  "u_commit/place34535",
  "u_commit/place38855",
  "u_commit/place26225",
  "u_commit/_09930_",
  "u_commit/_10022_",
  "u_commit/_10021_",
  "u_commit/_10020_",
  "u_commit/_10019_",
  "u_commit/_10018_",
  "u_commit/_10017_",
  "u_commit/_10016_",
  "u_commit/_10015_",
  "u_commit/_10014_",
  "u_commit/_10013_",
  "u_commit/_08763_",
  "u_commit/_10011_",
  "u_commit/_10010_",
  "u_commit/_10009_",
  "u_commit/_09916_",
  "u_commit/_08754_",
  "u_commit/_09879_",
  "u_commit/place28963",
  "u_commit/_10007_",
  "u_commit/_10006_",
  "u_commit/_10005_",
  "u_commit/_10004_",
  "u_commit/_09940_",
  "u_commit/_09914_",
  "u_commit/_09939_",
  "u_commit/_10003_",
  "u_commit/_09938_",
  "u_commit/_09937_",
  "u_commit/_09934_",
  "u_commit/_09933_",
  "u_commit/_09936_",
  "u_commit/place28965",
  "u_commit/_10002_",
  "u_commit/_09963_",
  "u_commit/_09962_",
  "u_commit/_09961_",
  "u_commit/_09878_",
  "u_commit/_09877_",
  "u_commit/_09960_",
  "u_commit/_09959_",
  "u_commit/_09958_",
  "u_commit/_09957_",
  "u_commit/_09956_",
  "u_commit/_09955_",
  "u_commit/_09954_",
  "u_commit/_09953_",
  "u_commit/_09952_",
  "u_commit/_09951_",
  "u_commit/_09950_",
  "u_commit/_09949_",
  "u_commit/_09948_",
  "u_commit/_09947_",
  "u_commit/_09946_",
  "u_commit/_10001_",
  "u_commit/place24577",
  "u_commit/_10000_",
  "u_commit/_09928_",
  "u_commit/_09999_",
  "u_commit/_11313_",
  "u_commit/_11312_",
  "u_commit/_09871_",
  "u_commit/_09870_",
  "u_commit/place27196",
  "u_commit/_09869_",
  "u_commit/_09873_",
  "u_commit/_09872_",
  "u_commit/place26236",
  "u_commit/_09875_",
  "u_commit/_09874_",
  "u_commit/place26235",
  "u_commit/_08734_",
  "u_commit/_11315_",
  "u_commit/_09864_",
  "u_commit/_09866_",
  "u_commit/_09868_",
  "u_commit/_11317_",
  "u_commit/_09858_",
  "u_commit/_09860_",
  "u_commit/place29827",
  "u_commit/_09862_",
  "u_commit/_11319_",
  "u_commit/place26231",
  "u_commit/_09852_",
  "u_commit/place26226",
  "u_commit/_09854_",
  "u_commit/place29830",
  "u_commit/_09856_",
  "u_commit/u_written/_276_",
]
