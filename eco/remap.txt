# xp cell: the cells that take its place, each as CELL PIN=NET ..., separated by ';'
# A net is one of the xp cell's pins, or n1, n2 for a net between the new cells.
# A single cell whose pins carry the same names is a swap in place.

# twins of x1 drive
INVxp33      INVx1 A=A Y=Y
INVxp67      INVx1 A=A Y=Y
NAND2xp33    NAND2x1 A=A B=B Y=Y
NAND2xp5     NAND2x1 A=A B=B Y=Y
NAND2xp67    NAND2x1 A=A B=B Y=Y
NOR2xp33     NOR2x1 A=A B=B Y=Y
NOR2xp67     NOR2x1 A=A B=B Y=Y
NAND3xp33    NAND3x1 A=A B=B C=C Y=Y
NOR3xp33     NOR3x1 A=A B=B C=C Y=Y
AOI21xp33    AOI21x1 A1=A1 A2=A2 B=B Y=Y
AOI21xp5     AOI21x1 A1=A1 A2=A2 B=B Y=Y
OAI21xp33    OAI21x1 A1=A1 A2=A2 B=B Y=Y
OAI21xp5     OAI21x1 A1=A1 A2=A2 B=B Y=Y
AOI22xp33    AOI22x1 A1=A1 A2=A2 B1=B1 B2=B2 Y=Y
AOI22xp5     AOI22x1 A1=A1 A2=A2 B1=B1 B2=B2 Y=Y
OAI22xp33    OAI22x1 A1=A1 A2=A2 B1=B1 B2=B2 Y=Y
OAI22xp5     OAI22x1 A1=A1 A2=A2 B1=B1 B2=B2 Y=Y
AOI211xp5    AOI211x1 A1=A1 A2=A2 B=B C=C Y=Y
AOI221xp5    AOI221x1 A1=A1 A2=A2 B1=B1 B2=B2 C=C Y=Y
XNOR2xp5     XNOR2x1 A=A B=B Y=Y
XOR2xp5      XOR2x1 A=A B=B Y=Y
HB1xp67      BUFx2 A=A Y=Y
HB2xp67      BUFx2 A=A Y=Y
HB3xp67      BUFx2 A=A Y=Y
HB4xp67      BUFx2 A=A Y=Y

# Remapped: the last cell drives Y, and the inputs that reach it directly stay
# one stage from the output.
NAND4xp25    AND2x2 A=A B=B Y=n1 ; NAND3x1 A=n1 B=C C=D Y=Y
NAND4xp75    AND2x2 A=A B=B Y=n1 ; NAND3x1 A=n1 B=C C=D Y=Y
NAND5xp2     AND3x1 A=A B=B C=C Y=n1 ; NAND3x1 A=n1 B=D C=E Y=Y
NOR4xp25     OR2x2 A=A B=B Y=n1 ; NOR3x1 A=n1 B=C C=D Y=Y
NOR4xp75     OR2x2 A=A B=B Y=n1 ; NOR3x1 A=n1 B=C C=D Y=Y
NOR5xp2      OR3x1 A=A B=B C=C Y=n1 ; NOR3x1 A=n1 B=D C=E Y=Y
AOI31xp33    AND2x2 A=A1 B=A2 Y=n1 ; AOI21x1 A1=n1 A2=A3 B=B Y=Y
AOI31xp67    AND2x2 A=A1 B=A2 Y=n1 ; AOI21x1 A1=n1 A2=A3 B=B Y=Y
AOI32xp33    AND2x2 A=A1 B=A2 Y=n1 ; AOI22x1 A1=n1 A2=A3 B1=B1 B2=B2 Y=Y
AOI33xp33    AND2x2 A=A1 B=A2 Y=n1 ; AND2x2 A=B1 B=B2 Y=n2 ; AOI22x1 A1=n1 A2=A3 B1=n2 B2=B3 Y=Y
AOI311xp33   AND3x1 A=A1 B=A2 C=A3 Y=n1 ; NOR3x1 A=n1 B=B C=C Y=Y
AOI321xp33   AND2x2 A=A1 B=A2 Y=n1 ; AOI221x1 A1=n1 A2=A3 B1=B1 B2=B2 C=C Y=Y
AOI322xp5    AO32x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 Y=n1 ; AOI21x1 A1=C1 A2=C2 B=n1 Y=Y
AOI222xp33   AO22x1 A1=A1 A2=A2 B1=B1 B2=B2 Y=n1 ; AOI21x1 A1=C1 A2=C2 B=n1 Y=Y
AOI331xp33   AO331x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C=C1 Y=n1 ; INVx1 A=n1 Y=Y
AOI332xp33   AO332x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 Y=n1 ; INVx1 A=n1 Y=Y
AOI333xp33   AO333x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 C3=C3 Y=n1 ; INVx1 A=n1 Y=Y
A2O1A1Ixp33  AO21x1 A1=A1 A2=A2 B=B Y=n1 ; NAND2x1 A=n1 B=C Y=Y
A2O1A1O1Ixp25 AO21x1 A1=A1 A2=A2 B=B Y=n1 ; AOI21x1 A1=n1 A2=C B=D Y=Y
O2A1O1Ixp33  OA21x2 A1=A1 A2=A2 B=B Y=n1 ; NOR2x1 A=n1 B=C Y=Y
O2A1O1Ixp5   OA21x2 A1=A1 A2=A2 B=B Y=n1 ; NOR2x1 A=n1 B=C Y=Y
OAI211xp5    AND2x2 A=B B=C Y=n1 ; OAI21x1 A1=A1 A2=A2 B=n1 Y=Y
OAI221xp5    OA21x2 A1=B1 A2=B2 B=C Y=n1 ; OAI21x1 A1=A1 A2=A2 B=n1 Y=Y
OAI222xp33   OA22x2 A1=B1 A2=B2 B1=C1 B2=C2 Y=n1 ; OAI21x1 A1=A1 A2=A2 B=n1 Y=Y
OAI31xp33    OR2x2 A=A1 B=A2 Y=n1 ; OAI21x1 A1=n1 A2=A3 B=B Y=Y
OAI31xp67    OR2x2 A=A1 B=A2 Y=n1 ; OAI21x1 A1=n1 A2=A3 B=B Y=Y
OAI32xp33    OR2x2 A=A1 B=A2 Y=n1 ; OAI22x1 A1=n1 A2=A3 B1=B1 B2=B2 Y=Y
OAI33xp33    OR2x2 A=A1 B=A2 Y=n1 ; OR2x2 A=B1 B=B2 Y=n2 ; OAI22x1 A1=n1 A2=A3 B1=n2 B2=B3 Y=Y
OAI311xp33   OR3x1 A=A1 B=A2 C=A3 Y=n1 ; NAND3x1 A=n1 B=B1 C=C1 Y=Y
OAI321xp33   OR2x2 A=A1 B=A2 Y=n1 ; OA21x2 A1=B1 A2=B2 B=C Y=n2 ; OAI21x1 A1=n1 A2=A3 B=n2 Y=Y
OAI322xp33   OR2x2 A=A1 B=A2 Y=n1 ; OA22x2 A1=B1 A2=B2 B1=C1 B2=C2 Y=n2 ; OAI21x1 A1=n1 A2=A3 B=n2 Y=Y
OAI331xp33   OA331x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 Y=n1 ; INVx1 A=n1 Y=Y
OAI332xp33   OA332x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 Y=n1 ; INVx1 A=n1 Y=Y
OAI333xp33   OA333x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 C3=C3 Y=n1 ; INVx1 A=n1 Y=Y
MAJIxp5      MAJx2 A=A B=B C=C Y=n1 ; INVx1 A=n1 Y=Y
HAxp5        NAND2x1 A=A B=B Y=CON ; XNOR2x1 A=A B=B Y=SN
