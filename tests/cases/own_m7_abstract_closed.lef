VERSION 5.8 ;
MACRO fra_top
  CLASS BLOCK ;
  SIZE 6 BY 6 ;
  OBS
    LAYER M6 ;
      RECT 0 0 6 6 ;
    LAYER M7 ;
      RECT 0 0 6 6 ;
  END
END fra_top
END LIBRARY
