VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO AO222x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.648 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A1
    DIRECTION INPUT ;
  END A1
  PIN A2
    DIRECTION INPUT ;
  END A2
  PIN B1
    DIRECTION INPUT ;
  END B1
  PIN B2
    DIRECTION INPUT ;
  END B2
  PIN C1
    DIRECTION INPUT ;
  END C1
  PIN C2
    DIRECTION INPUT ;
  END C2
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END AO222x2_ASAP7_75t_R

MACRO AND4x1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN C
    DIRECTION INPUT ;
  END C
  PIN D
    DIRECTION INPUT ;
  END D
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END AND4x1_ASAP7_75t_SL

MACRO AND2x4_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.54 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END AND2x4_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END SDFHx1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END BUFx2_ASAP7_75t_R

MACRO BUFx4_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.378 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END BUFx4_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END INVx1_ASAP7_75t_R

MACRO TIEHIx1_ASAP7_75t_R
  CLASS CORE TIEHIGH ;
  SIZE 0.162 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN H
  END H
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END TIEHIx1_ASAP7_75t_R

MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN L
  END L
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END TIELOx1_ASAP7_75t_R

MACRO fakeram7_128x64
  CLASS BLOCK ;
  SIZE 40.0 BY 20.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END fakeram7_128x64

END LIBRARY
