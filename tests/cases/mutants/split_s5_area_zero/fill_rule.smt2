; Fill rule of a record of zero area, over the integers. The three A add up
; to 0, so do the three B and the three D, and each D lies within the bound.
; Then at no sample (i, j) are all three edge values floor(C' / 8) + i*A + j*B
; at or above 0, with C' = -D - 1 + top_left: the three C' add up to at most
; -1, since no three edges of a closed record are all top or left edges.
; z3 answers unsat.
;
; This is property 5 of lemma.sv (sample_value of record.sv) over the
; integers: the 40-bit values there hold these integers exactly, since
; |D| < 2^33 and |A|, |B| <= 2^16 keep every sum within +-2^35, and a sum of
; 0 in 40 bits is then a sum of 0.
(set-logic QF_NIA)
(declare-const d0 Int)
(declare-const d1 Int)
(declare-const d2 Int)
(declare-const a0 Int)
(declare-const a1 Int)
(declare-const a2 Int)
(declare-const b0 Int)
(declare-const b1 Int)
(declare-const b2 Int)
(declare-const i Int)
(declare-const j Int)

(define-fun bound () Int 4294836224)
(define-fun within ((d Int)) Bool (and (<= (- bound) d) (<= d bound)))
(define-fun operand ((v Int)) Bool (and (<= (- 65536) v) (<= v 65535)))
(define-fun top_left ((a Int) (b Int)) Int (ite (or (> a 0) (and (= a 0) (> b 0))) 1 0))
(define-fun value ((d Int) (a Int) (b Int)) Int
  (+ (div (+ (- 0 d 1) (top_left a b)) 8) (* i a) (* j b)))

(assert (and (within d0) (within d1) (within d2)))
(assert (and (operand a0) (operand a1) (operand a2) (operand b0) (operand b1) (operand b2)))
(assert (= (+ d0 d1 d2) 0))
(assert (= (+ a0 a1 a2) 0))
(assert (= (+ b0 b1 b2) 0))
(assert (and (<= 0 i 7) (<= 0 j 7)))

(assert (and (>= (value d0 a0 b0) 0) (>= (value d1 a1 b1) 0) (>= (value d2 a2 b2) 0)))
(check-sat)
