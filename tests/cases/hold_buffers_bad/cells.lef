VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO test_nand2
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.84 BY 2.72 ;
  SITE unithd ;
END test_nand2

MACRO test_buffer
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.38 BY 2.72 ;
  SITE unithd ;
END test_buffer

MACRO test_delay
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 3.68 BY 2.72 ;
  SITE unithd ;
END test_delay

MACRO test_fill
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  SIZE 3.68 BY 2.72 ;
  SITE unithd ;
END test_fill

MACRO test_tap
  CLASS CORE WELLTAP ;
  ORIGIN 0 0 ;
  SIZE 0.46 BY 2.72 ;
  SITE unithd ;
END test_tap

END LIBRARY
